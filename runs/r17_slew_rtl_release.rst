Slew at global route, slew swaps in the ECO, the rtl check by stage, release run (r17 to r20)
=============================================================================================

r16 left two open items after a run with timing met: 51 pins over the 320 ps slew limit at SS, each by at most
46 ps, and the rtl check, which failed on r12's final netlist. r17 tries three changes to the global-route
stage at global route on r12's clock tree, r18 tries threshold swaps for slew in the ECO on r16's routed block,
r19 runs the rtl check on each stage's database of r12, and r20 is the run from an empty build folder for the
release. The trials ran in copies of r16's build folder (r12's clock tree database, commit 9e992bd's global
route, 8 threads).

r17: slew repair on the fresh global routes
-------------------------------------------

Three variants of ``flow/scripts/grt.tcl`` were judged at global route, none committed:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup at SS
     - Hold at FF
     - Pins over 320 ps in the stage's report at SS
     - Stage time
   * - r16 as committed (9e992bd): fresh route after the repairs, then hold
     - +6.9 ps
     - +3.6 ps
     - 18, worst 327.6 ps (``_112874_/A1``)
     - 951 s
   * - a: ``repair_design`` at the 20% margin on the fresh routes (test_mode's case analysis lifted for it),
       rerouted incrementally, then hold
     - +6.9 ps
     - +3.6 ps
     - 26 or more, worst 443.1 ps, all SE pins of ``u_cmd.ctx_asid_q`` and ``u_cmd.ctx_vmid_q`` flops
     - 1,435 s
   * - b: as a, then the block routed afresh once more, then hold
     - +10.6 ps
     - +5.0 ps
     - 36, worst 395.4 ps (``_111236_/C``), then the same SE pins at 382.4 ps
     - 1,857 s
   * - c: the stage's first repair at a 35% slew margin (instead of 20%)
     - +21.0 ps
     - +4.5 ps
     - 69, worst 393.1 ps (``_078460_/A2`` and 20 more loads of one net)
     - 2,222 s

The slew repair on the fresh routes found 31 violations and inserted 46 buffers in 30 nets. One of them,
``wire11054`` (BUFx24), split the scan-enable net that ``load_slew793`` drives (34 SE loads in ``u_cmd`` on
r16), and 27 SE loads then hung on the new net; in a, the incremental reroute gave them 443 ps, and routed afresh
in b still 382 ps. The 35% margin in c buffered 366 nets in place of 108, gained setup (+21.0 ps) but left more
pins over the limit after the fresh route, on other nets. In each variant the pins over the limit after the
last global route are mostly nets that the last repair did not touch, so the misses follow the route that a net
gets, not the margin it was repaired to. The committed stage stays as in r16.

The part of a's report that was kept lists 26 pins; the rest of that log was overwritten by b in the same
folder.

r18: threshold swaps for slew in the ECO, on r16's routed block
---------------------------------------------------------------

A faster driver of the same size keeps every wire, so the ECO's swap session (``flow/scripts/eco_swap.tcl``)
now also swaps the drivers of pins over a 300 ps target (``ECO_SLEW_TARGET``) to SLVT on the routed parasitics,
leaves registers, clock gates and clock buffers alone, and undoes a swap that takes the hold slack through the
cell below the 5 ps margin. On a copy of r16's build folder the ECO stage reported, on its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins over 320 ps before
     - After 19 swaps
   * - SS
     - 51, worst 366.1 ps
     - 34, worst 350.1 ps
   * - TT
     - 9, worst 359.0 ps
     - 9, worst 357.4 ps
   * - FF
     - 30, worst 374.4 ps
     - 18, worst 373.5 ps

No swap was undone for hold, setup stayed at +4.1 ps at SS, and every wire stayed as routed. A second pass that
also swapped the drivers of the swapped cells' inputs (17 more swaps) changed no count (34 at SS, worst
350.4 ps), so it was taken out; what is left is bound by the wire. Committed as 82be539. These figures are the
ECO's own report, not a sign-off run.

r19: the rtl check on each stage's database
-------------------------------------------

r12's sign-off failed rtl on the final netlist (2 outputs and 682 registers unmatched, one register differing).
``signoff run --only rtl`` was run with scratch copies of ``signoff/iotlb.toml`` (not committed) whose
``files.odb`` names an earlier database of r12's build folder (commit 54cb69e, the same RTL):

.. list-table::
   :header-rows: 1

   * - Database
     - rtl
     - Time
   * - ``3_scan.odb`` (synthesis, floorplan, grid, scan)
     - PASS, 7 of 7 items; 7 of 44,449 compare points rest on 20,000 random cycles
     - 3,244 s
   * - ``4_place.odb``
     - PASS, 7 of 7; the same 7 points on random cycles
     - 3,279 s
   * - ``5_cts.odb``
     - PASS, 7 of 7; the same 7 points on random cycles
     - 3,412 s
   * - ``5_1_grt.odb``
     - PASS, 7 of 7; the same 7 points on random cycles
     - 3,455 s
   * - ``5_route.odb``
     - PASS, 7 of 7; the same 7 points on random cycles
     - 3,510 s
   * - ``5_2_eco.odb`` (two threshold swaps)
     - PASS, 7 of 7; the same 7 points on random cycles
     - 2,975 s
   * - ``6_final.odb``, the check alone
     - PASS, 7 of 7; the same 7 points on random cycles
     - 3,060 s
   * - ``6_final.odb`` in r12's whole sign-off run
     - FAIL, 4 of 6 items (2 outputs, 682 registers)
     - about 3,100 s

The same check on the scan netlist of commit dc2a28c (r07's RTL, synthesised again) passed in 2,932 s. The
checks ran four at a time beside detailed routing. The registers of ``5_cts.odb``, ``5_1_grt.odb`` and
``6_final.odb`` are the same 15,435 instances with the same masters (read from the databases), so the stages
after the tree change only combinational cells. In the passing runs the check's folder holds the attempts
``read_verilog-written`` and ``read_slang-written``; in r12's failing run it went on to a third,
``read_slang-optimised``, whose points it reported.

The final database that failed inside r12's whole run (``signoff run ... -j 8``, every check at once) passes
when the check runs alone on it. Neither the RTL after freeze, nor synthesis, nor any stage of the flow is the
cause: the check's verdict on one and the same database differed between two runs. The rtl row was first
written as a tool row (commit 6958770); in r20's whole run below, rtl passed every item, so the row is removed.
Why r12's run read the RTL a third way (``read_slang-optimised``) and failed is not known; ``make rtl-alone``
runs the check by itself.

r20: the release run
--------------------

r20 rebuilds every stage from an empty build folder in a clean checkout beside the locked limits, on 8 threads.
Synthesis to global routing ran at commit d77c1a7 and detailed routing onwards at 82be539, whose stages up to
detailed routing have the same content stamps (82be539 changes only the ECO's files); ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` then ran the ECO, final, views, the whole sign-off run and the own checks.
Every stage up to global routing repeated r12 and r16 figure for figure (tree: hold -7.4 ps at FF; global route:
setup +6.9 ps, hold +3.6 ps). Detailed routing took 7,226 s, its first hour beside a stray detailed route of a
trial copy, and ended with no violation after eight iterations (52,796, 15,962, 14,126, 1,251, 243, 61, 2, 0).

The ECO made no setup swap and 19 slew swaps, as in r18 (the same routed block, figure for figure). The whole
sign-off run wrote ``runs/signoff.csv`` (``--record``):

.. code-block:: text

    PASS  slack        36 of 36 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 34 pins over; worst wire7991/A 0.3501 ns (at most 0.32), _100121_/A 0.3499 ns
            fail slew/func/TT: 9 pins over; worst wire7991/A 0.3574 ns, _123525__clone_299/SE 0.3559 ns
            fail slew/func/FF: 18 pins over; worst wire7991/A 0.3735 ns, _123525__clone_299/SE 0.3719 ns
            (the same in shift; capacitance passes at every corner)
    FAIL  rtl          7 of 8 items passed, 3895 s
            fail pending/*: nothing fails under the pending row iotlb:rtl: remove the row
    SIGNOFF FAIL iotlb (not signed off): 26 passed; failed: rtl; open: electrical

Worst slack in func: setup +4.1 ps at SS, +196.6 ps at TT, +271.3 ps at FF; hold +15.0 ps at SS, +6.6 ps at TT
and +1.1 ps at FF (shift: hold the same, setup +813.4 ps at SS). lock, design, size, structure, equiv,
placement, bench, crossings, grid, coverage, lvs, parasitics, corners, power, macros, ir, exceptions,
constrained, clocks, sdc, gatesim, routing, drc, mutants and goals pass. rtl passed every item of its own
(ports, outputs, registers, clocks, resets, macros, loops) and failed only on the pending row that r19 had
written; that row is now removed, so with this commit the same run reads SIGNOFF OPEN, electrical being the
one open item.

The own checks that ``make signoff`` runs after the sign-off run were cut off by the end of the session; they
were run again on the same build folder with ``make own-checks NUM_CORES=8`` and every one passed:

.. code-block:: text

    PASS insertion 337.4 ps (limit 350), skew 48.3 ps (limit 80) over 13400 sinks at the slow corner
    INFO insertion 279.3 ps, skew 45.5 ps at the typical corner; 250.0 ps, 48.3 ps at the fast corner
    PASS SLVT 3102 of 75037 placed cells (4.1%, limit 28%)
    PASS M6: 485 of 2970 tracks under supply shapes (16.3%, limit 30%), 97 shapes, spacing 0.032 um
    PASS M7: 1296 of 4381 tracks under supply shapes (29.6%, limit 30%), 144 shapes, spacing 0.032 um
    PASS M8, M9, V7, V8, V9: no shapes
    PASS scan shift: all 9 chains flush, 14238 flops, 110 s in all
    PASS reset-sim on the rtl, 8 s in all
    PASS reset-sim on the netlist, 44 s in all

.. image:: pictures/r20_final.png
   :width: 640

.. image:: pictures/r20_final_clock.png
   :width: 640

The pictures are r20's final layout and its clock nets alone (``make pictures``).

The rtl check run by itself on r20's final database beside the whole run (``signoff run --only rtl``, as ``make
rtl-alone`` runs it) passed every item (ports, outputs, registers, clocks, resets, macros, loops; 2,844 s) and
failed only on the checkout's stale pending row, which asked for the row to be removed.

Next
----

- Slew: the misses left after the swaps are bound by long wires. They need buffers, so either the full ECO must
  route (its router loses access to untouched pins, r14) or the global-route stage must end on routes that
  the last slew repair has seen without the detours of an incremental reroute.
- rtl: watch the whole run's rtl check; if it fails again where ``make rtl-alone`` passes, put the tool row back.

Weaknesses seen in these runs
-----------------------------

- The r17 and r18 figures are the stages' own reports on estimated or extracted parasitics; only r20 had a
  sign-off run.
- r19 ran the rtl check on r12's databases; on r20's it ran once alone and once in the whole run, both
  passing their items.
- The own checks of r20 ran on the build folder after the session that ran ``make signoff`` had ended, not
  inside that command.
