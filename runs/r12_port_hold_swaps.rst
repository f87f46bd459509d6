Port hold margin, threshold swaps in their own session, fresh global routes (r12 to r16)
========================================================================================

r12 rebuilds every stage from an empty build folder at commit 54cb69e, in a clean checkout of its own beside the
locked limits, on 8 threads, with ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. The RTL is that of r09
(dc74566). Against r10 (commit f78bb3b on r09's routed block) it changes four things:

- The flow SDC times input hold from 15 ps before the port reference (``port_hold_margin``). The sign-off modes
  time one corner a run and take, at each, the register nearest that corner's mean arrival as the reference
  (r10's effective SDCs name three different registers at SS, TT and FF). The flow loads three corners at once,
  so ``at_mean_arrival`` picks one register for all three, which can sit later than the fast corner's mean:
  r10's flow read -2.1 ps of hold at FF on ``scan_in[1]`` to ``u_fill.pointer_q[216][1]/SI``, where sign-off
  read -12.7 ps.
- The ECO's threshold swaps are found in the repair session and applied in a second session
  (``flow/scripts/eco_swap.tcl``) to a fresh read of the routed block, which starts no global route; the
  second session compares every signal net's wire (its encoding's entry count) before and after.
- The tree stage runs ``repair_design`` after the tree is built, and both the tree and the global-route stage
  repair to a 20% slew margin (``REPAIR_SLEW_MARGIN``).
- Placement's setup summary reads the timer's paths (it printed an empty WNS before).

r13 checks the two-session swaps on r10's block, r14 runs the full ECO on r10's block, r15 judges a change
to the global-route stage at global route on r12's tree, and r16 routes r15 in detail. They are below.

Stages of r12
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - Synthesis
     - 275
     - as r09 (same RTL and script)
   * - Floorplan, grid, scan
     - 160
     -
   * - Placement
     - 1,480
     - setup at SS +48.6 ps (clk_core), +310.7 ps (clk_fab), ideal clocks; 25,522 um2 (50%)
   * - Clock tree
     - 664
     - 1,103 gate leaves (179 gates, 991 clones), 307 register leaves and 10 SRAM leaves on ``clk_core``, three
       levels, a trunk of three buffers over 231 um; the new ``repair_design`` inserted 248 buffers on 87 nets;
       2,427 hold buffers; setup +47.7 ps, hold -7.4 ps at FF on placement parasitics
   * - Global route
     - 765
     - no overflow at any pass; setup +11.4 ps at SS, hold +5.0 ps at FF (clk_core) after repair; 12 pins over
       the slew limit in the stage's report (worst 750.7 ps on test_mode's loads, 512.3 ps on
       ``_101239__clone_405/SE``)
   * - Detailed route
     - 5,588
     - 53,783, 16,571, 14,514, 1,283, 204, 55, 18, 3 and 3 violations after the first nine iterations, none
       after the tenth; 777,968 um of wire, 1,046,849 vias; 26,416 um2 (52%)
   * - ECO (threshold swaps)
     - 252 and the swap session
     - 2 swaps; setup at SS -11.7 to +4.3 ps on the extracted block; hold at FF -6.8 ps in the flow's view,
       which includes the 15 ps port margin; 25 pins over the slew limit at SS (worst 449.3 ps)
   * - Final, views, GDS
     - about 600
     -

The detailed route ran beside other runs (r13 to r15) on the 15 cores, so its time is not that of a quiet
machine.

Sign-off of r12
---------------

``make signoff`` ended with SIGNOFF FAIL: 25 checks pass, rtl and slack fail, electrical is open, and frozen,
antenna, rebuilt, levels, faults and record have nothing to judge. ``runs/signoff.csv`` is r12's (``--record``).

.. code-block:: text

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row iotlb:slack: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 25 pins over; worst _101239__clone_405/SE 0.4493 ns (at most 0.32),
                 _101239_/SE 0.4479 ns (at most 0.32)
            (TT 28 pins, FF 31 pins, the same in shift; capacitance passes at every corner)
    FAIL  rtl          4 of 6 items passed
            fail outputs: 2 of 136 outputs differ from the RTL: cpl_data[30], cpl_data[31]
            fail registers: 682 of 14136 registers' next states differ from the RTL:
                 u_walk_port.u_response_fifo.u_rd_gray_sync.stage1_q, u_fill.leaf_ways[0], ...
            note: 129 registers of the RTL have no partner: u_fill.pointer_q[41][0], ...
            note: 108 registers of the final netlist have no partner: _078290_, ...

Every timing item passes in both modes at SS, TT and FF; the slack check fails only on its pending row, which
is now removed. The worst items:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup, func, SS
     - +4.3 ps
     - ``u_walker.g_walk[2].u_context.state_q[3]`` to ``u_walk_cache.mark_set[6]/D``
   * - hold, func, FF
     - +1.2 ps
     - ``u_miss_queue.entry_same_q[11]`` to ``u_miss_queue.primary_q[11]/SI``
   * - hold, func, TT
     - +6.4 ps
     - ``u_fill.leaf_row[87]`` to ``u_fill.leaf_row[86]/SI``
   * - hold, func, SS
     - +14.6 ps
     - the same scan path
   * - setup, shift, SS
     - +821.5 ps
     - ``u_walk_port.u_response_fifo.memory[13][28]`` to ``u_walk_port.rd_rsp_data[23]/D``

No input port path is among the worst hold items any more (r10: -12.7 ps at FF from ``scan_in[1]``). The 25
slew misses at SS are 22 SE pins of clock-gate clones (``_101239_`` and 8 of its clones, then ``_123540_``,
``_123557_``, ``_123484_``, ``_123511_``, ``_123548_``, ``_123536_`` and clones of theirs) and test_mode's
three loads at the east edge (``_088016_/B``, ``_088017_/A2``, ``_088020_/B1``, 396 ps). r15 below finds their
cause in the global-route stage.

The rtl check had not ended in r10, so r12 is the first whole run to report it on the RTL after freeze (r07
passed it on the frozen RTL). The final netlist holds flops under the names that the check finds without a
partner (``u_fill.pointer_q[41][0]$_DFFE_PP_``), the synthesized netlist has 11 flops without a register name
(``_078290_`` to ``_078297_``, ``_088004_`` to ``_088006_``), equiv (final netlist against the synthesized
one) passes, and gatesim runs the bench on the final netlist and passes. The two outputs have one cause that was read:
``cpl_data_q[31:29]`` of the command unit always hold equal values (``4'hE``, ``4'h1`` or zero in the top
nibble), synthesis merged the three flops into one, and the flop took the name of the wire it drives
(``u_cmd.cpl_data[29]``, from the synthesis script's ``rename -wire``), so that no register of the final netlist
bears the RTL's names for bits 30 and 31. Why the check pairs none of the other sets, and whether the one
register that differs (a synchroniser's first stage, whose source register is among the unpaired) differs in
function, was not read in this run; the row is on the pending list.

Lvs, parasitics and routing pass, as r13 had shown on r10's block. Drc passes (3 of 3), mutants pass (2 of 2),
and lock, design, size, structure, equiv, crossings, bench, placement, coverage, grid, corners, power, macros,
gatesim, constrained, exceptions, clocks, sdc, ir and goals pass. Power is 42.9 mW at TT on the workload bench,
and the static drop 1.06% of VDD (7.4 mV at ``clock_trunk_clk_core_3``) and 0.95% of VSS.

The own checks, run by ``make signoff`` after the sign-off run, all pass:

.. code-block:: text

    PASS insertion 346.7 ps (limit 350), skew 47.9 ps (limit 80) over 13400 sinks at the slow corner
    PASS SLVT 3085 of 75013 placed cells (4.1%, limit 28%)
    PASS M6: 485 of 2970 tracks under supply shapes (16.3%, limit 30%), 97 shapes, spacing 0.032 um
    PASS M7: 1296 of 4381 tracks under supply shapes (29.6%, limit 30%), 144 shapes, spacing 0.032 um
    PASS scan shift: all 9 chains flush, 14238 flops, 112 s in all
    PASS reset-sim on the rtl, 8 s in all
    PASS reset-sim on the netlist, 37 s in all

together with the GDS layer check (no shape on M8, M9 or V7 to V9). The insertion is 12.0 ps later than r10's
334.7 ps and 3.3 ps inside its limit.

.. image:: pictures/r12_final.png
   :width: 640

.. image:: pictures/r12_final_clock.png
   :width: 640

.. image:: pictures/r12_grt_congestion.png
   :width: 640

The pictures show the routed block without supplies, the clock nets alone, and the congestion after global
routing (no overflow at any pass).

r13: threshold swaps in their own session, on r10's block
---------------------------------------------------------

r13 ran the ECO stage of the two-session swaps on a copy of r10's build folder (r09's routed block), then
``make final`` and ``signoff run --only lvs,routing,parasitics``. The repair session listed the same 51 swaps as
r10, and the swap session applied them with every wire as routed. Setup at SS read +3.2 ps on the routed
block's SPEF after the swaps (r10's in-session extraction had read +14.9 ps). Sign-off passed lvs (7 of 7),
parasitics (3 of 3) and routing (6 of 6), which had failed in r10 on 118 open nets. Only those three checks were
run on r13. The swap session's guard was also run once on a bad list, which swaps ``place4049`` from
``BUFx2_ASAP7_75t_L`` to ``BUFx12_ASAP7_75t_SL``: it stopped with ``place4049: BUFx12_ASAP7_75t_SL differs from
BUFx2_ASAP7_75t_L in size, pins or obstructions`` and wrote no database.

r14: the full ECO on r10's block
--------------------------------

r14 ran ``make eco ECO_MOVES=all`` on another copy of r10's build folder, with extraction in its own session.
The repair session found 73 slew violations and inserted 70 buffers, met setup with one buffer and three
swaps, and inserted 8 hold buffers (86 endpoints under the 5 ps margin; with a 20 ps margin it found 12,711 and
was stopped). Its detailed route stopped in each attempt on DRT-1231, on pins of nets that the ECO had not
touched:

- attempt 1: ``u_miss_queue.vmid_q[13]/SE``, ``u_walker.walk_va[171]/D``,
  ``u_walker.g_walk[3].u_context.s1_fill_row[38]/SE``;
- attempt 2, with those nets unrouted: ``u_walker.g_walk[5].u_context.s1_fill_row[10]/SE``;
- attempt 3: ``u_cmd.ctx_root_q[632]/SE``.

Two trials of a wider unroute, not committed, stopped on the same three pins in their first attempt: the
signal nets of every cell within 0.5 um of a new, resized or moved cell (3,259 nets more), and in addition
those beside fill put back in a new place (322 fill cells, 4,051 nets more). The second trial's second
attempt stopped on ``u_cmd.ctx_root_q[632]/SE``. So the failing pins are not beside the ECO's changes, and the
cause is not known. Each attempt costs 17 to 20 minutes. The full ECO stays unused (``ECO_MOVES=vt_swap`` is
the default).

r15: a fresh global route after the repairs, judged at global route
-------------------------------------------------------------------

The stage's own slew report after global routing listed test_mode's loads at 750.7 ps and the clone SE pins at
512.3 ps on r12, yet a global route of r12's ``5_1_grt.odb`` from scratch in a session of its own read 18 pins
over the limit at most 327.6 ps and neither of those nets among them. The incremental reroutes after repair had
left long detours on those nets, and the detailed router follows those guides: 22 of r12's 25 sign-off slew
misses are clone SE pins and the other three are test_mode's loads.

Two trials on r12's clock tree database were judged at global route:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup at SS
     - Hold at FF
     - Pins over 320 ps in the stage's report
     - Area (um2)
   * - r12 as run
     - +11.4 ps
     - +5.0 ps
     - 12, worst 750.7 ps
     - 26,416
   * - ``repair_design -max_wire_length 80`` in the tree and global-route stages
     - -10.7 ps
     - +5.0 ps
     - 45, worst 414.1 ps
     - 26,654
   * - The whole block routed afresh after the repairs, then hold repaired once more
     - +6.9 ps
     - +3.6 ps
     - 18, worst 327.6 ps
     - 26,416

The wire-length limit made setup and slew worse and was dropped. The fresh global route is committed
(9e992bd); with only one hold repair after it, hold read -5.2 ps at FF, and the second repair inserted 24
buffers.

r16 routed that global route in detail (commit 9e992bd, the same build folder from r12's clock tree; ten
iterations to no violation, 5,244 s beside the CI run), made no threshold swap in the ECO, and ran
``signoff run --only electrical,slack`` on the final database. Every timing item passes in both modes at every
corner (setup +4.1 ps at SS, hold +1.1 ps at FF; the slack check failed only on the stale pending row of that
commit). Electrical stays open, with a different set of pins: 51 over the limit at SS (r12: 25), 9 at TT (r12:
28) and 30 at FF (r12: 31), the worst 366.1 ps on ``_100121_/A`` at SS (r12: 449.3 ps) and 374.4 ps on
``wire7991/A`` at FF. The clone SE pins and test_mode's loads are no longer the worst; among the worst ten are
one clone SE pin (``_123525__clone_299/SE``, 351.8 ps), four flop SE pins on scan-enable nets, and logic
inputs. The fresh route thus takes the worst miss down by 83 ps but not the count, and the remaining misses are
46 ps or less over the limit; only electrical and slack were run on r16.

Next
----

- Repair the 51 slew misses of r16 (at most 46 ps over): read their nets on r16's routed parasitics, and give the
  global-route stage's last repair a slew pass on the fresh routes before the hold repair.
- Find why the full ECO's router loses access to pins that the ECO did not touch, before using it again.
- Read why the rtl check pairs none of 129 RTL registers whose names the final netlist holds.

Weaknesses seen in these runs
-----------------------------

- r13 ran only lvs, routing and parasitics; the two-session swaps have had a whole sign-off run only in r12,
  where they made two swaps.
- The flow's port hold margin is a fixed 15 ps, taken from one difference of 10.6 ps on r10; it is not derived
  from the reference registers that sign-off picks at each corner.
- The slew figures of r15 are from the global-route stage's own report at SS, not from routed parasitics.
- test_mode is held at 0 by case analysis in the flow, so no flow repair sees its net; its three loads at the
  east edge read 396 ps in sign-off on r12.
