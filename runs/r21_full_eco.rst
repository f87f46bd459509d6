The full ECO with every wire routed again (r21 and r22)
=======================================================

r20 left 34 pins at SS over the 320 ps slew limit after the ECO's threshold swaps, on long wires that only a buffer
can mend. The full ECO (buffers, sizing and a new detailed route) had stopped in r14 on DRT-1231 at pins of nets it
had not touched, because only the touched nets lost their wires and the router's pin access then ran among the
old wires. r21 splits the ECO into two stages (commit 5829329):

- ``5_2_eco_route`` extracts the routed block in a session of its own, repairs slew and capacitance (10% margin),
  setup (10 ps) and hold (8 ps) on those parasitics, legalises the new cells among the held ones, destroys every
  signal wire and keeps the global guides (``ECO_UNROUTE=all``), routes the changed nets globally and then the
  whole block in detail, as the routing stage did.
- ``5_2_eco`` extracts that block in its own session and applies the threshold swaps for setup and slew as before,
  with every wire kept.

r21: the full ECO on r20's routed block
---------------------------------------

r21 ran ``make eco`` and then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a copy of r20's build
folder, 8 threads, in a checkout of commit a270206 beside the locked limits. Every stage up to detailed routing
kept r20's content stamps, so only the ECO and what follows ran again. The repair session found 36 slew nets and
inserted 29 buffers, made 13 threshold swaps for setup, and inserted 81 hold buffers (515 endpoints under the
8 ps margin at the flow's constraints). The detailed route took 6,076 s and ended with no violation after twelve
iterations:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 52341.     (r20's detailed route: 52796)
    [INFO DRT-0199]   Number of violations = 16144.
    [INFO DRT-0199]   Number of violations = 14030.
    [INFO DRT-0199]   Number of violations = 1154.
    [INFO DRT-0199]   Number of violations = 208.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 9.        (three guide-tile iterations at 9)
    [INFO DRT-0199]   Number of violations = 0.        (stubborn tiles)

The swap stage then read the new routes and made 6 slew swaps (``load_slew829``, ``wire10480``, ``load_slew752``,
``load_slew7806`` and ``wire11076`` to ``BUFx24_ASAP7_75t_SL``, ``place4014`` to ``BUFx10_ASAP7_75t_SL``) and none
for setup. The stage's own figures, on the extracted routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (threshold swaps only)
     - r21 (full ECO, then swaps)
   * - Setup at SS
     - +4.1 ps
     - +6.1 ps
   * - Hold at FF (flow constraints)
     - -11.4 ps, 2 endpoints
     - +3.1 ps
   * - Pins over 320 ps at SS
     - 34, worst 350.1 ps
     - 0
   * - Pins over 320 ps at TT
     - 9, worst 357.4 ps
     - 6, worst 322.1 ps
   * - Pins over 320 ps at FF
     - 18, worst 373.5 ps
     - 27, worst 337.5 ps

The whole sign-off run wrote ``runs/signoff.csv`` (``--record``) and ended SIGNOFF OPEN, electrical being the one
open item:

.. code-block:: text

    OPEN  electrical   9 of 13 items passed, 1101 s
            fail slew/func/TT: 6 pins over; worst _123555_/SE 0.3221 ns (at most 0.32), _074923__clone_738/SE 0.3212 ns
            fail slew/func/FF: 27 pins over; worst _074923__clone_738/SE 0.3375 ns (at most 0.32), _074924__clone_734/SE 0.337 ns
            (the same in shift; slew at SS and capacitance at every corner pass)
    PASS  slack        36 of 36 items passed, 1111 s
    PASS  rtl          7 of 7 items passed, 4868 s
    SIGNOFF OPEN iotlb (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack in func: setup +6.1 ps at SS, +198.8 ps at TT, +272.8 ps at FF; hold +25.0 ps at SS, +13.3 ps at TT and
+3.1 ps at FF (shift: setup +810.1 ps at SS, hold the same). The worst paths:

.. code-block:: text

    setup SS  +6.1 ps  u_walker.g_walk[3].u_context.state_q[0] -> u_walk_cache.mark_set[0]
    setup SS +22.0 ps  u_miss_queue.idle_q[1] -> u_miss_queue.start_va[23]
    hold  FF  +3.1 ps  u_walk_cache.s2_wdata_q[68] -> u_walk_cache.u_s2wc_way1.u_macro/wd_in[68]
    hold  FF  +6.1 ps  u_cmd.ctx_vmid_q[186] -> u_cmd.ctx_asid_q[255]/SI

lock, design, size, structure, equiv, bench, placement, crossings, coverage, grid, lvs, parasitics, corners,
slack, macros, power (42.9 mW), exceptions, constrained, clocks, sdc, ir (1.05%), gatesim, routing, drc, mutants,
rtl and goals pass. Cell area rose from 11,810 to 11,849 um2 and wire from 774,150 to 774,470 um. The own checks
that ``make signoff`` runs afterwards all passed:

.. code-block:: text

    PASS insertion 337.4 ps (limit 350), skew 48.7 ps (limit 80) over 13400 sinks at the slow corner
    PASS SLVT 3102 of 75487 placed cells (4.1%, limit 28%)
    PASS M6: 485 of 2970 tracks under supply shapes (16.3%, limit 30%), 97 shapes, spacing 0.032 um
    PASS M7: 1296 of 4381 tracks under supply shapes (29.6%, limit 30%), 144 shapes, spacing 0.032 um
    PASS scan shift: all 9 chains flush, 14238 flops, 131 s in all
    PASS reset-sim on the netlist, 52 s in all
    own checks: every check passed

.. image:: pictures/r21_final.png
   :width: 640

.. image:: pictures/r21_final_clock.png
   :width: 640

The pictures are r21's final layout and its clock nets alone (``make pictures``). ``make handoff-figures`` on the
same build gave the figures of the integration notes and the grid track note. r21's database is that of
release 1.0. Since electrical is open, ``signoff run --release`` was not run.

Cause of the misses left
------------------------

The 27 pins at FF are SE pins of clock-gate clones and of registers on the scan-enable nets that
``load_slew829`` and its neighbours drive, each a ``BUFx24_ASAP7_75t_SL`` with about 100 loads across the band.
On those nets the slew at FF is higher than at SS (337.5 ps against under 320 ps on ``_074923__clone_738/SE``),
so the repair, which judged them under its 10% margin before the new route, left them whole, and the new route
moved them over. The largest buffer of the library already drives them, so only a split of each net mends them.

r22: the same ECO with a 20% slew margin
----------------------------------------

r22 runs the same stage on another copy of r20's build folder (``make eco NUM_CORES=8 ECO_SLEW_MARGIN=20``, the
checkout of commit a270206, not committed as a default). The repair then found 95 slew nets and inserted 86
buffers in 92 nets, with the same 81 hold buffers. It ran beside r21's sign-off run, so its detailed route was
slower (first iteration 52,731 violations, second 16,533, third 13,931), and ended with no violation after
twelve iterations in 6,484 s. The swap stage made 8 slew swaps. The result is worse than r21's, so r21 stays the
release database and the default margin stays at 10%:

.. list-table::
   :header-rows: 1

   * - Figure (the stage's own report)
     - r21 (10% margin)
     - r22 (20% margin)
   * - Setup at SS
     - +6.1 ps
     - +11.5 ps
   * - Hold at FF
     - +3.1 ps
     - +3.2 ps
   * - Pins over 320 ps at SS
     - 0
     - 40, worst 430.6 ps
   * - Pins over 320 ps at TT
     - 6, worst 322.1 ps
     - 40, worst 440.1 ps
   * - Pins over 320 ps at FF
     - 27, worst 337.5 ps
     - 49, worst 459.1 ps

The worst pins at SS are SE pins of ``u_cmd.ctx_asid_q`` and ``u_cmd.ctx_vmid_q`` registers, on nets that the
repair had split, now driven by new buffers such as ``load_slew11110`` (``BUFx24_ASAP7_75t_SL``, 27 pins):

.. code-block:: text

    u_cmd.ctx_asid_q[243]$_DFF_P_/SE      320.00  430.56 -110.56 (VIOLATED)
    u_cmd.ctx_vmid_q[241]$_DFF_P_/SE      320.00  430.38 -110.38 (VIOLATED)
    driver load_slew11110/Y BUFx24_ASAP7_75t_SL net net11099 pins 27
    driver load_slew752/Y BUFx24_ASAP7_75t_SL net net752 pins 42

The repair sizes a new net on placement estimates, and the router then takes the scan-enable nets of
``u_cmd``'s context registers on long detours through the band, as in r17 (443 ps on the same pins after a
split). A wider margin therefore adds splits whose routed slew the repair has not seen. The cause to fix next is
the routed length of those nets: route the scan-enable tree first (as the clock nets are), or estimate the
new nets from the incremental global routes before accepting a split. r22's sign-off was not run.

Weaknesses
----------

- r21's ECO repairs at the flow's constraints, where FF hold read -11.4 ps before the ECO while sign-off read
  +1.1 ps on the same block (r20). The two timers were not compared path by path.
- The slew at FF being higher than at SS on the scan-enable nets was read off the reports, not explained from the
  Liberty tables.
- r22 used a margin chosen from r21's reports. It was one more try of the same stage, not a different cause,
  and it made slew worse.
