Runs
====

One row per run of the flow that decided something. Setup slack is at the slow corner (SS, 100 C) with the
flow SDC, ideal clocks before the clock tree, 5% derates and 35 ps of uncertainty; hold is at the fast corner.
TNS is in ps. Area is the design area that OpenROAD reports after placement: cells, taps and the ten macros (14,348 um2). A dash is a stage that the run
did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core
     - WNS clk_fab
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r00
     - before c25efeb
     - placement
     - -1409 ps
     - -1313 ps
     - -7,242,355
     - not read
     - not reported
     - -
     - 26,695
     - `r00 and r01 <r01_place.rst>`_
   * - r01
     - c25efeb
     - placement
     - +2.3 ps
     - +320.3 ps
     - 0
     - -10.2 ps
     - not reported
     - -
     - 25,265
     - `r01 <r01_place.rst>`_
   * - r02
     - 2dc94d7
     - global route
     - -114.8 ps
     - +175.4 ps
     - -1,326
     - -34.5 ps
     - 0
     - -
     - 27,539
     - `r02 <r02_cts_grt.rst>`_
   * - r03
     - 2dc94d7, clock stage of 8fc2a6c
     - global route
     - -43.3 ps
     - +234.1 ps
     - -68
     - -12.7 ps
     - 0
     - -
     - 27,220
     - `r03 <r03_clock_tree.rst>`_
   * - r04
     - 41d87a5
     - global route (repair running)
     - -53.1 ps (before repair)
     - +235.4 ps
     - -115
     - -53.3 ps (before repair)
     - 0
     - -
     - not read
     - `r04 <r04_rerun.rst>`_
   * - r05
     - r04's tree
     - global route (stopped in hold repair)
     - -53.1 ps (before repair)
     - +235.4 ps
     - -115
     - -29.0 ps (stalled)
     - 0
     - -
     - not read
     - `r05 and r06 <r06_first_full_pass.rst>`_
   * - r06
     - r04's placement, flow of de7809c, sign-off of d4969de
     - sign-off
     - -90.7 ps
     - +250.9 ps
     - -229
     - -62.5 ps
     - 0
     - 0
     - 26,971
     - `r05 and r06 <r06_first_full_pass.rst>`_
   * - r07
     - dc2a28c (frozen RTL), flow of 90e2bf0
     - sign-off
     - -153.0 ps
     - +228.2 ps
     - -3,393
     - -9.3 ps
     - 0
     - 0
     - 26,997
     - `r07 <r07_frozen_rtl.rst>`_
   * - r08
     - r07's placement, flow of 9d26094
     - clock tree with its trim on global routes
     - +20.5 ps (placement, after repair)
     - +232.9 ps
     - 0
     - -10.1 ps
     - 0
     - -
     - not read
     - `r08 <r08_clock_tree.rst>`_
   * - r09
     - dc74566 (RTL after freeze), flow of a3df549, ECO of 9810e62
     - sign-off, stopped (ECO database without patch wires)
     - +14.9 ps (extracted, after the ECO, every group)
     - +237.7 ps (global route)
     - 0
     - -12.7 ps (sign-off)
     - 0
     - 26,523 (sign-off, lost patches)
     - 26,356
     - `r09 <r09_own_tree.rst>`_
   * - r10
     - r09's routed block, ECO and sign-off of f78bb3b
     - sign-off
     - met (sign-off)
     - met (sign-off)
     - 0
     - -12.7 ps (sign-off)
     - 0
     - 118 nets open (lvs, routing)
     - 26,356
     - `r10 <r09_own_tree.rst>`_
   * - r11
     - r09's routed block, ECO of ac9a74d and de05fbb
     - ECO, stopped on lost wires
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `r11 <r09_own_tree.rst>`_
   * - r12
     - 54cb69e, every stage from an empty build folder
     - sign-off
     - met (sign-off)
     - met (sign-off)
     - 0
     - met (sign-off)
     - 0
     - clean (drc, lvs, routing)
     - 26,416
     - `r12 <r12_port_hold_swaps.rst>`_
   * - r13
     - r10's routed block, ECO of 95ddf26
     - lvs, routing and parasitics only
     - +3.2 ps (routed SPEF, after the swaps)
     - -
     - 0
     - -2.1 ps (flow)
     - 0
     - lvs and routing clean
     - 26,356
     - `r13 <r12_port_hold_swaps.rst>`_
   * - r14
     - r10's routed block, ECO_MOVES=all
     - ECO, stopped on DRT-1231
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `r14 <r12_port_hold_swaps.rst>`_
   * - r15
     - r12's clock tree, global route of 9e992bd
     - global route
     - +6.9 ps
     - +236.8 ps
     - 0
     - +3.6 ps
     - 0
     - -
     - 26,416
     - `r15 <r12_port_hold_swaps.rst>`_
   * - r16
     - r15's global route, route and ECO of 9e992bd
     - electrical and slack only
     - met (sign-off, +4.1 ps)
     - met (sign-off)
     - 0
     - met (sign-off, +1.1 ps)
     - 0
     - 0 (router)
     - not read
     - `r16 <r12_port_hold_swaps.rst>`_
   * - r17
     - r12's clock tree, three trial global-route stages (not committed)
     - global route
     - +6.9 / +10.6 / +21.0 ps
     - +236.8 / +237.0 / +242.3 ps
     - 0
     - +3.6 / +5.0 / +4.5 ps
     - 0
     - -
     - 26,429 (b), 26,513 (c)
     - `r17 <r17_slew_rtl_release.rst>`_
   * - r18
     - r16's routed block, ECO of 82be539
     - ECO (threshold swaps for slew)
     - +4.1 ps (ECO report)
     - -
     - 0
     - unchanged
     - -
     - -
     - -
     - `r18 <r17_slew_rtl_release.rst>`_
   * - r19
     - r12's databases, rtl check alone
     - sign-off rtl only
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `r19 <r17_slew_rtl_release.rst>`_
   * - r20
     - d77c1a7 (to global route), 82be539
     - sign-off, from an empty build folder
     - +4.1 ps (sign-off)
     - met (sign-off)
     - 0
     - met (sign-off, +1.1 ps)
     - 0
     - 0 (router)
     - not read
     - `r20 <r17_slew_rtl_release.rst>`_
   * - r21
     - a270206 (ECO of 5829329), r20's stages to detailed route
     - sign-off, release 1.0
     - +6.1 ps (sign-off)
     - met (sign-off)
     - 0
     - met (sign-off, +3.1 ps)
     - 0
     - 0 (router)
     - not read
     - `r21 <r21_full_eco.rst>`_
   * - r22
     - a270206, ``ECO_SLEW_MARGIN=20`` (not committed)
     - ECO (full, then swaps)
     - +11.5 ps (ECO report)
     - -
     - 0
     - +3.2 ps (ECO report)
     - -
     - 0 (router)
     - -
     - `r22 <r21_full_eco.rst>`_
   * - r23
     - 130216f (ECO with the scan-enable split), r20's stages to detailed route
     - sign-off
     - +10.6 ps (sign-off)
     - met (sign-off)
     - 0
     - met (sign-off, +2.9 ps)
     - 0
     - 0 (router)
     - not read
     - `r23 <r23_split_nets.rst>`_
   * - r24
     - 3c8a5ed (ECO with the heavy-net split), r20's stages to detailed route
     - sign-off FAIL (rtl only)
     - +20.4 ps (sign-off)
     - met (sign-off)
     - 0
     - met (sign-off, +2.9 ps)
     - 0
     - 0 (router)
     - not read
     - `r24 <r23_split_nets.rst>`_
   * - r25
     - 25f81c7 (RTL mends R29 to R31, flow of 3c8a5ed), every stage from an empty build folder
     - sign-off OPEN (electrical)
     - +13.2 ps (sign-off)
     - met (sign-off)
     - 0
     - met (sign-off, +4.7 ps)
     - 0
     - 0 (router)
     - not read
     - `r25 <r25_rtl_mends.rst>`_
   * - r26
     - 8d01ebc (RTL of 25f81c7; gate leaves of 16, touched ECO route, slew stage), from the clock tree on
     - SIGNOFF PASS
     - +7.5 ps (sign-off)
     - met (sign-off)
     - 0
     - met (sign-off, +5.4 ps)
     - 0
     - 0 (router)
     - not read
     - `r26 <r26_gate_leaves_slew_stage.rst>`_
