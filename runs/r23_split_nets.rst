Slow nets split by location in the ECO (r23 and r24)
====================================================

r21 left 6 pins at TT and 27 at FF over the 320 ps slew limit, all on the scan-enable distribution. Read on r21's
final database with sign-off's parasitics, that distribution is 564 nets from ``scan_en`` through buffers, most of
them driven by a ``BUFx16f`` or ``BUFx24`` that placement repair added, with 12 to 104 loads spread over up to
192 um (width plus height of the loads' box). The tree stage hangs each clock-gate clone's SE pin on its gate's
net, so these nets grew after placement repair had sized them. The worst, ``net829`` (``load_slew829``, 102 loads
over 73.5 um), read 337.5 ps at FF, while ``net8034`` (25 loads over 192 um) read 184.1 ps, so the load hung on
the far wire sets the slew more than the span does. The ECO's repair judged these nets on placement estimates and
left them whole at a 10% margin, and r22's wider margin split them along routes that took detours.

r23: scan-enable nets split by location
---------------------------------------

Commit 130216f adds a step to ``5_2_eco_route``, ahead of the repairs. It reads the worst slew of every
scan-enable net at any corner on the extracted routes, which gave sign-off's figure exactly in r21 (337.5 ps at
FF in both), and splits each net over 200 ps by location: at most 16 loads within 40 um a group, each group
driven by a new ``BUFx6f_ASAP7_75t_L`` at its centre, then the group buffers grouped within 120 um until the net
fits. Every group is short whatever route the router takes. ``scan_en`` is held constant in both sign-off modes
and bounded at 6 ns in the flow's constraints, so the new levels cost no timing that sign-off reads.

r23 ran ``make eco`` on a copy of r21's build folder (r20's stages, unchanged by stamp up to detailed routing)
in a checkout of 130216f, 8 threads, then ``make final views pictures`` and the GDS, then
``signoff run signoff/iotlb.toml -j 7 --record`` (seven threads, beside r24's ECO route) and ``make own-checks``.

.. code-block:: text

    Scan-enable nets: 563, worst slew 374.4 ps, 44 over 200 ps chosen for splitting; 44 split with 225 buffers
      (BUFx6f_ASAP7_75t_L), 0 left whole as one group
    [INFO RSZ-0034] Found 28 slew violations.          (repair_design, 10% margin)
    [INFO RSZ-0051] Resized 13 instances: 0 up, 0 up match, 0 down, 13 VT
    [INFO RSZ-0032] Inserted 81 hold buffers.
    Cells: 83944 before, 84618 after, 782 new, resized or moved, 13 swapped in place

Before the detailed route, a copy of the stage's session on four threads stopped after the incremental global
route and estimated every net from the global routes. It read no slew over the limit at any corner; the worst
scan-enable net was a trunk (``net7794``, 6 group buffers over 117.8 um) at 230.9 ps. The same estimate read hold
at -31.0 ps at FF on 873 endpoints, where the extracted routes after the detailed route read +2.9 ps, so that
estimate serves for slew and not for hold.

The detailed route took 5,222 s and ended with no violation (52,875, 15,731, 13,823, 1,407, 213, 45, 7, 2, 0).
The swap stage swapped ``wire11079`` to ``BUFx24_ASAP7_75t_SL`` for slew and made no setup swap. Its report, on
the extracted routes:

.. list-table::
   :header-rows: 1

   * - Figure (the stage's own report)
     - r21
     - r23
   * - Setup at SS
     - +6.1 ps
     - +10.6 ps
   * - Hold at FF
     - +3.1 ps
     - +2.9 ps
   * - Pins over 320 ps at SS
     - 0
     - 0
   * - Pins over 320 ps at TT
     - 6, worst 322.1 ps
     - 0
   * - Pins over 320 ps at FF
     - 27, worst 337.5 ps
     - 2, worst 321.1 ps

No scan-enable pin is over the limit any more. The two pins left are A2 inputs of AOI22 cells on ``net11068``, 43
loads within 37.4 um driven by ``wire11079``, a buffer that the repair inserted on its placement estimate. The
AOI22's A2 pin has 1.39 fF in the FF Liberty and 1.16 fF in the SS one, so the same wire carries a fifth more
pin load at FF, and with the wire's resistance setting the slew, the slew is higher there. The same holds for
the SE pins of r21's misses.

The whole sign-off run took 4,249 s, wrote ``runs/signoff.csv`` (``--record``) and ended SIGNOFF OPEN, electrical
being the one open item:

.. code-block:: text

    OPEN  electrical   11 of 13 items passed, 1388 s
            fail slew/func/FF: 2 pins over; worst _115396_/A2 0.3211 ns (at most 0.32), _115360_/A2 0.3208 ns
            fail slew/shift/FF: the same two pins
            (slew at SS and TT and capacitance at every corner pass)
    PASS  slack        36 of 36 items passed, 1393 s
    PASS  rtl          7 of 7 items passed, 4231 s
    SIGNOFF OPEN iotlb (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack in func: setup +10.6 ps at SS, +197.4 ps at TT, +270.4 ps at FF; hold +24.6 ps at SS, +13.4 ps at TT
and +2.9 ps at FF (shift: setup +821.6 ps at SS, hold the same). The worst paths:

.. code-block:: text

    setup SS +10.6 ps  u_walker.g_walk[3].u_context.state_q[0] -> u_walk_cache.mark_set[0]
    setup SS +18.5 ps  u_miss_queue.idle_q[1] -> u_miss_queue.start_vmid[7]
    hold  FF  +2.9 ps  u_walk_cache.s2_wdata_q[68] -> u_walk_cache.u_s2wc_way1.u_macro
    hold  SS +24.6 ps  u_walker.walk_va[185] -> u_walker.walk_va[39]

Every other check passed, among them lvs, routing, drc, gatesim, mutants, power (42.9 mW) and ir (7.34 mV, 1.05%).
Cell area rose from 11,849 to 11,881 um2 and wire from 774,470 to 779,300 um against r21. The own checks all
passed:

.. code-block:: text

    PASS insertion 340.6 ps (limit 350), skew 49.6 ps (limit 80) over 13400 sinks at the slow corner
    PASS SLVT 3097 of 75711 placed cells (4.1%, limit 28%)
    PASS M6: 485 of 2970 tracks under supply shapes (16.3%, limit 30%), 97 shapes, spacing 0.032 um
    PASS M7: 1296 of 4381 tracks under supply shapes (29.6%, limit 30%), 144 shapes, spacing 0.032 um
    PASS scan shift: all 9 chains flush, 14238 flops, 106 s in all
    PASS reset-sim on the netlist, 33 s in all
    own checks: every check passed

.. image:: pictures/r23_final.png
   :width: 640

.. image:: pictures/r23_final_clock.png
   :width: 640

The pictures are r23's final layout and its clock nets alone (``make pictures``). ``make handoff-figures`` on the
same build gave the figures of the integration notes and the grid track note.

r24: heavy nets split as well
-----------------------------

Commit 3c8a5ed groups every other signal net of more than 16 loads whose routed slew is over 280 ps the same way,
in the same step (now ``flow/scripts/eco_split.tcl``). Clock, supply and tie nets are left out. The group buffer
adds a stage on those paths, which the setup repair after it reads.

r24 runs ``make eco`` the same way on another copy of r21's build folder, in a checkout of 3c8a5ed:

.. code-block:: text

    Scan-enable nets: 563, worst slew 374.4 ps, 44 over 200 ps chosen; heavy nets over 280 ps chosen: 8; 52 split
      with 269 buffers (BUFx6f_ASAP7_75t_L), 0 left whole as one group
    [INFO RSZ-0034] Found 20 slew violations.          (repair_design, 10% margin; r23: 28)

The setup repair that follows read the same three endpoints under its 10 ps margin as in r23 and made the same 13
threshold swaps, and the hold repair inserted the same 81 buffers. The detailed route took 5,362 s, beside r23's
sign-off run, and ended with no violation (52,535, 16,108, 13,393, 1,248, 172, 43, 12, 8, 7, 7, 0). The swap
stage made one setup swap (``_113143_`` to ``NAND2x2_ASAP7_75t_SL``) and none for slew. Its report, on the
extracted routes:

.. list-table::
   :header-rows: 1

   * - Figure (the stage's own report)
     - r23
     - r24
   * - Setup at SS
     - +10.6 ps
     - +20.4 ps
   * - Hold at FF
     - +2.9 ps
     - +2.9 ps
   * - Pins over 320 ps at SS, TT and FF
     - 0, 0 and 2 (worst 321.1 ps)
     - 0, 0 and 0
   * - Cells after the ECO
     - 84,618
     - 84,654

The first sign-off run of r24 (``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in the checkout of 3c8a5ed) was
stopped after 16 minutes. Its electrical check passed every slew and capacitance item and failed on the pending
list alone, because nothing failed under the electrical row any more. Commit b684be9 empties the list, and the
whole run was then started again in a checkout of b684be9 (``signoff run signoff/iotlb.toml -j 7 --record``,
with ``make own-checks`` beside it). The flow files of the two commits are the same, so every stamp held. The
run took 3,313 s and failed on rtl alone:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 1320 s
    PASS  slack        36 of 36 items passed, 1338 s
    PASS  gatesim      24 of 24 items passed, 2312 s
    FAIL  rtl          4 of 6 items passed, 3187 s
            fail outputs: 2 of 136 outputs differ from the RTL: cpl_data[30], cpl_data[31]
            fail registers: 682 of 14136 registers' next states differ from the RTL: u_walk_port.u_response_fifo.u_rd_gray_sync.stage1_q, u_fill.leaf_ways[0] ...
            note: 129 registers of the RTL have no partner: u_fill.pointer_q[41][0], u_fill.pointer_q[42][0] ...
            note: 108 registers of the final netlist have no partner: _078290_, _078291_, _078292_ ...
    SIGNOFF FAIL iotlb (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +20.4 ps at SS, +199.6 ps at TT and +270.2 ps at FF; hold +24.2 ps at SS, +13.1 ps at TT and +2.9 ps at
FF (shift setup +819.8 ps). No pin is over the slew limit at any corner. Every own check passed (insertion
336.5 ps, skew 48.2 ps, SLVT 4.1%, M6 16.3%, M7 29.6%, scan shift, reset sims).

The rtl failure is not understood. r23's netlist, from the same stages without the 8 heavy-net splits, passed the
check (14,226 of 14,233 registers proved). On r24 the check paired 97 fewer registers and left 108 of the
netlist's without a partner, under names that synthesis gave them, while gatesim (the bench on the final
netlist), equiv and lvs passed on the same database. The split only inserts buffers between a driver and its
loads. r12's whole run failed the same check on a database where it passed run alone. The next step is
``make rtl-alone`` on r24's database, then a look at the unpaired registers. Until the check passes, r23 stays
the release database and r24's figures are not recorded in ``runs/signoff.csv``.

.. image:: pictures/r24_final.png
   :width: 640

Weaknesses
----------

- The split thresholds (200 ps on scan-enable nets, 280 ps on heavy nets) and group sizes were set from r21's and
  r23's reports, not derived. The split is judged on the global-route estimate, which read hold 34 ps away from
  the extracted figure.
- The tree stage still hangs each gate clone's SE pin on its gate's net. The ECO mends the nets it finds slow,
  but the cause upstream is not changed.
- r23's and r24's sign-off runs ran on seven threads by hand, not through ``make signoff``, so that another run
  could go beside them. The checks they run are the same.
- r24's rtl failure is not explained, and r24's sign-off was not repeated, nor its rtl check run alone.
