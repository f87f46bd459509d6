RTL mends laid out from an empty build folder (r25)
===================================================

Commit 25f81c7 mends three faults of the RTL (design review R29 to R31): a VM_SET or CTX_SET on the edge that
registered a walk's key matches gave the walk the root of another key, a walk whose last request left just before
an invalidation matched it restarted with no request, and walk-cache fills took their way from the valid bits of
a later SRAM read. The shift mode now times ``scan_en`` (R32, commits 88d904c and bda0901), and ``make signoff``
fails when ``signoff run`` fails (R33). The flow is that of r24 (commit 3c8a5ed): the ECO splits scan-enable nets
over 200 ps and other nets of more than 16 loads over 280 ps by location before its repairs.

r25 rebuilt every stage from an empty build folder on this machine, in the main checkout, on 8 threads:
``make grt`` at 25f81c7, then ``make views gds`` (detailed route, ECO, final, GDS and views) with the flow files
unchanged since 25f81c7 (the later commits change constraints of the sign-off modes, the bench, the Makefile's
signoff target and documents, none of them a stage input).

Stages to global route
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup at SS, clk_core
     - Hold at FF, clk_core
   * - Synthesis (Yosys)
     - 284
     -
     -
   * - Placement
     - 1,966
     - +119.4 ps
     -
   * - Clock tree and repair
     - 725
     - +79.7 ps
     - -11.4 ps (211 endpoints)
   * - Global route and repair
     - 1,362
     - +31.8 ps
     - +4.9 ps

Global routing had no overflow in any pass. ``make early`` on the placed database (``signoff run --early``) passed
lock, placement, constrained, exceptions and sdc with the new shift constraints. Its first attempt, with false
paths on ``scan_en``'s reference to the other domain's clock, failed constrained (865 and 13,573 SE pins without a
bound), so those paths carry a 10 ns bound instead.

Detailed route and ECO
----------------------

The detailed route took 5,729 s and ended with no violation (53,104, 15,541, 13,983, 1,302, 181, 57, 14, 10, 10,
0). Read on its extracted routes, the ECO found setup at -13.1 ps at SS (17 endpoints), hold at -10.5 ps at FF
(10 endpoints) and 51 pins over the slew limit at SS (83 at FF, worst 382.0 ps). Its route stage then ran as in r24:

.. code-block:: text

    Scan-enable nets: 564, worst slew 381.2 ps, 47 over 200 ps chosen; heavy nets over 280 ps chosen: 6;
      53 split with 264 buffers (BUFx6f_ASAP7_75t_L), 0 left whole as one group
    [INFO RSZ-0034] Found 20 slew violations.           (repair_design, 10% margin)
    [INFO RSZ-0038] Inserted 18 buffers in 20 nets.
    [INFO RSZ-0032] Inserted 31 hold buffers.
    Cells: 84562 before, 85400 after, 943 new, resized or moved, 20 swapped in place
    detailed route                             5100 s   (every signal wire routed again on the kept guides)

The second route ended with no violation (53,965, 16,272, 13,420, 1,199, 221, 76, 16, 8, 8, 0). The swap stage made
no setup swap and one slew swap (``place6075`` to ``BUFx3_ASAP7_75t_SL``). Its report, on the extracted routes:

.. list-table::
   :header-rows: 1

   * - Figure (the ECO's report)
     - After the first route
     - After the ECO route
     - After the swap
   * - Setup at SS
     - -13.1 ps
     - +13.2 ps
     - +13.2 ps
   * - Hold at FF
     - -10.5 ps
     - +4.7 ps
     - +4.7 ps
   * - Pins over 320 ps at SS / TT / FF
     - 51 / 51 / 83
     - 2 / 2 / 2
     - 2 / 2 / 2
   * - Worst slew at SS / TT / FF
     - 382.0 / 361.6 / 381.2 ps
     - 374.1 / 343.5 / 328.1 ps
     - 360.1 / 336.6 / 324.4 ps

The two pins left are the A and A1 inputs of ``_100846_`` and ``_099411_`` on ``net6075``, which ``place6075``, a
BUFx3 that placement repair added, drives over 110 um (from x = 67.9 um to x = 176.5 um). The net has two loads,
so the split of nets over 16 loads does not reach it. Whether the repair, which judged the first route's
parasitics, saw this net over its margin was not read. The route that follows the repair takes every wire up
again, so a net can come out of it slower than the repair judged it. A buffer half way along the net, added on the routed database with only that
net routed again, is the fix for the next run; it was not made here.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran the whole sign-off run on the final database, then the own
checks. A first attempt was stopped after ten minutes, when crossings failed in shift on 2,857 unlisted crossings
from ``rst_core_n`` and ``rst_fab_n``: with ``scan_en`` free in shift, test_mode's reset bypass reaches the
registers' functional inputs. Commit 92b13f3 gives the reset pins a shift-mode entry of scheme other, and the
second attempt read:

.. code-block:: text

    PASS  crossings    10 of 10 items passed, 557 s
    OPEN  electrical   7 of 13 items passed, 1396 s
            fail slew/func/SS: 2 pins over; worst _100846_/A 0.36 ns (at most 0.32), _099411_/A1 0.3596 ns
            fail slew/func/TT: 2 pins over; worst _100846_/A 0.3366 ns, _099411_/A1 0.336 ns
            fail slew/func/FF: 2 pins over; worst _100846_/A 0.3245 ns, _099411_/A1 0.3239 ns
            (the same in shift; capacitance passes at every corner)
    PASS  slack        36 of 36 items passed, 1402 s
    PASS  clocks       16 of 16 items passed, 2293 s
    PASS  rtl          7 of 7 items passed, 3880 s
    SIGNOFF OPEN iotlb (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Worst slack in func: setup +13.2 ps at SS, +185.3 ps at TT, +253.5 ps at FF; hold +26.0 ps at SS, +13.9 ps at TT
and +4.7 ps at FF. In shift, with ``scan_en`` timed, setup is +822.1 ps at SS and hold the same as in func. Power
is 42.5 mW, and the static drop 7.59 mV on VDD (1.08%) and 6.79 mV on VSS (0.97%). lock, design, size, structure,
equiv, placement, grid, lvs, bench, coverage, parasitics, corners, macros, power, ir, exceptions, constrained,
sdc, gatesim, routing, drc, mutants and goals pass as well. The rtl check proved 14,230 of 14,237 registers and
left 7 of 44,461 points to 64 random runs, which found no difference.

.. image:: pictures/r25_final.png
   :width: 640

.. image:: pictures/r25_final_clock.png
   :width: 640

.. image:: pictures/r25_grt_congestion.png
   :width: 640

The pictures are r25's final layout, its clock nets alone (``make pictures``) and the congestion map of its global
route.

Own checks
----------

The own checks ran after the sign-off run, inside ``make signoff``, which then failed (status 2) on the first of
them, so the target's new exit status was seen on a real failure:

.. code-block:: text

    FAIL insertion 352.4 ps (limit 350), skew 58.0 ps (limit 80) over 13404 sinks at the slow corner
    PASS SLVT 2806 of 76493 placed cells (3.7%, limit 28%)
    PASS M6: 485 of 2970 tracks under supply shapes (16.3%, limit 30%), 97 shapes, spacing 0.032 um
    PASS M7: 1296 of 4381 tracks under supply shapes (29.6%, limit 30%), 144 shapes, spacing 0.032 um
    PASS scan shift: all 9 chains flush, 14242 flops, 122 s in all
    PASS reset-sim on the rtl, 8 s in all
    PASS reset-sim on the netlist, 40 s in all

The ``clk_core`` insertion delay, with the 5% late derate at SS, is 2.4 ps over the specification's 350 ps (r23:
340.6 ps, r20: 337.4 ps). The tree stage is unchanged since r20; the clock tree stage balanced to a target of
339.7 ps on placement parasitics. The cause was not read in this run.

Next
----

- A scripted ECO on the routed database: a buffer half way along ``net6075``, that net alone routed again.
- Read the latest ``clk_core`` sinks against r23's and bring the insertion delay under 350 ps.
- ``make handoff-figures`` on r25, and the integration and grid track notes from it.
