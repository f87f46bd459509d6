Full pass on the frozen RTL (r07)
================================

r07 rebuilds every stage from synthesis on the RTL of commit dc2a28c, which resets the miss queue's links and the
walk fill rows' valid bits, with the global-route stage of commit 90e2bf0. That stage holds the clock tree cells
in place while it legalises its repair, and repairs hold a second time on the rerouted nets. Views and sign-off
ran in a checkout of commit 314158e, whose stages equal those of 90e2bf0 (the same content stamps). Every stage
ran on 8 threads, beside the sign-off run of r06.

Stages
------

.. list-table:: r07 by stage (``clk_core`` at SS for setup, FF for hold)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Time
   * - Synthesis
     - 71,757 cells, 14,232 flops
     -
     - about 3 min
   * - Placement
     - met with ideal clocks
     -
     - 1,226 s
   * - Clock tree, after repair
     - +28.5 ps
     - +2.0 ps
     - 259 s
   * - Global route, first pass
     - -91.7 ps (18 endpoints)
     - -76.7 ps (901 endpoints)
     -
   * - Global route, after the first repair and reroute
     - -132.6 ps (17 endpoints)
     - -35.8 ps (29 endpoints)
     -
   * - Global route, after the second hold repair
     - -132.6 ps (17 endpoints)
     - +4.4 ps
     - 1,483 s in all
   * - Detailed route
     - no violation after 14 iterations
     -
     - 4,255 s
   * - Sign-off (extracted)
     - -153.0 ps (150 endpoints)
     - -9.3 ps (53 endpoints)
     - 34 min

With the tree held in place, the second hold repair needed 140 buffers and the reroute kept hold met on the
global-route estimate (r06 lost 50 ps there). Global routing had no overflow. Detailed routing left 60,517,
19,666, 17,210, 2,019 and 495 violations after its first five iterations and none after the fourteenth. The
routed block has 807,731 um of wire and 1,106,056 vias, and the design area after global routing is 26,997 um2
(53%).

.. image:: pictures/r07_final.png
   :width: 640

.. image:: pictures/r07_final_clock.png
   :width: 640

.. image:: pictures/r07_grt_congestion.png
   :width: 640

The second picture shows the clock nets alone, and the third the congestion after global routing.

Sign-off
--------

The sign-off run of ``make signoff`` ended with SIGNOFF OPEN, and the target then failed on the own clock-tree
check. 24 checks pass (design, size, structure, equiv, bench, placement, grid,
crossings, lvs, coverage, power, macros, parasitics, corners, ir, gatesim, routing, constrained, exceptions, sdc,
drc, mutants, rtl and goals), and slack, clocks and electrical are open on the pending list. Lock, frozen,
antenna, rebuilt, levels, faults and record had nothing to judge there (the checkout had no copy of the locked
files beside it, and the kit has no antenna rules). The run wrote ``runs/signoff.csv``.

.. list-table:: Open items of r07 against r06
   :header-rows: 1

   * - Check
     - r06
     - r07
   * - Setup at SS
     - -90.7 ps, 5 endpoints
     - -153.0 ps, 150 endpoints
   * - Hold at FF
     - -62.5 ps, 800 endpoints
     - -9.3 ps, 53 endpoints
   * - Clock pin slew at TT
     - 74.8 ps, 9 pins
     - 129.9 ps, 22 pins
   * - Port register skew
     - 77.3 ps (limit 55.6)
     - 53.3 ps, met
   * - Data slew at SS
     - 349 pins, worst 695.5 ps
     - 609 pins, worst 1,414 ps
   * - rtl
     - 2 registers differ
     - passes
   * - Reset simulation of the netlist
     - unknown ``xlt_rsp_valid`` and ``xlt_req_ready``
     - every control output known on 1,817 edges

The worst setup path is the same as in r06. Its launch arrives on a gated branch at 416 ps and its capture on
the register tree at 267 ps, and the leaf buffer above the gate takes 149 ps:

.. code-block:: text

    16   49.0870  0.0560  0.1494  0.3246 ^ clkbuf_leaf_23_clk_core/Y (BUFx16f_ASAP7_75t_SL)
                  0.0201  0.0035  0.4163 ^ u_cmd.inv[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1    0.5867  0.0235  0.2091  0.8100 ^ _118626_/Y (XOR2x2_ASAP7_75t_L)
                  0.1503  0.0075  1.4639 ^ u_walk_cache.s2_blocked_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    30   20.7922  0.0249  0.0350  1.3713 ^ clkbuf_leaf_59_clk_core_regs/Y (BUFx16f_ASAP7_75t_SL)
                  0.0315  0.0064  1.3777 ^ u_walk_cache.s2_blocked_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.1530   slack (VIOLATED)

``scripts/check_clock.tcl`` reads 441.9 ps of insertion and 166.6 ps of skew at SS. The gate tree is the cause in
both runs: each of its leaf buffers drives up to 16 gate-delay buffers and gates over long wires, and the stage
balances those branches on placement parasitics, where they come out 70 ps or more earlier than once routed.

The worst slews are on the D pins of the walk-cache rows' spare bits (``s1_row_q[127:116]``, ``s2_row_q[127:94]``),
which the RTL loads with zero. In the netlist all such pins hang on one TIELO cell, whose net spans the block; no
stage spreads tie cells (``repair_tie_fanout``), and repair skips constant nets.

Power and drop
--------------

signoff reads 46.7 mW on the ``workload`` run at TT: 25.6 mW in the macros (2.55 to 2.57 mW each, no shortfall
against the specification), 15.4 mW in the clock network and 1.6 mW of leakage. Fed only at the M7 strap ends,
the worst drop is 9.46 mV on VDD (1.35%) and 8.77 mV on VSS (1.25%), against 3%.

.. image:: pictures/r07_drop.png
   :width: 560

Own checks
----------

SLVT share 3.4% (2,721 of 79,623 cells), grid track use 16.3% on M6 and 29.6% on M7, no shape on M8, M9, V7, V8
or V9, and ``make scan-sim`` flushes all nine chains of the final netlist (14,232 flops, no bit wrong). The
four-state reset simulations of the RTL and of the final netlist both pass. ``scripts/check_clock.tcl`` fails as
above.

Next
----

The tree stage must balance the gated branches on routed parasitics, or with fewer loads on each gate-tree leaf;
the tie cells must be spread before placement; and a scripted ECO on the routed database must take the remaining
slew, setup and hold misses. None of that was done in this run.
