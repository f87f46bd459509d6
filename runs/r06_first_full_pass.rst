First full pass to GDS and sign-off (r05, r06)
=============================================

r06 is the first run of the block from the r04 placement through the clock tree, global and detailed routing,
fill, GDS, the hand-off views and a whole ``signoff run`` in both modes at SS, TT and FF. It ran on 8 threads in a
checkout of commit d4969de, whose flow stages equal those of de7809c, with the databases up to placement taken
from r04 (commit 41d87a5, the same content stamps). r05 is the global route of the unchanged r04 tree, run again
for comparison and stopped.

Scan chains restitched after the tree
-------------------------------------

r04's chains were stitched by location before the tree, so they hop between clock leaves whose arrivals differ by
up to 50 ps. Hold repair at global route then spent its time on scan inputs: in r05 it went past 3,100
iterations, stalled at a worst slack of -29.0 ps and -663 ps in all, and was stopped. The tree stage now restitches
each chain by clock leaf (``flow/scripts/scan_restitch.tcl``) before repair. The chains keep their flops, clocks
and lengths (1,671 or 1,672 flops on each of the eight ``clk_core`` chains, 848 on ``clk_fab``).

.. list-table:: Hold at FF, ``clk_core``
   :header-rows: 1

   * - Point
     - r04 and r05 (chains by location)
     - r06 (chains by clock leaf)
   * - After the tree, before repair
     - -50.8 ps, 3,276 endpoints
     - -50.8 ps, 1,556 endpoints
   * - Global route, first pass
     - -53.3 ps, 2,048 endpoints
     - -35.1 ps, 874 endpoints
   * - Global route, after repair
     - stopped (-29.0 ps after 3,100 iterations)
     - -55.5 ps, 880 endpoints (1,051 s)

r06's repair reached -4.2 ps on the estimate that it repaired against, but legalising the new buffers moved cells
by up to 11 um, and after the reroute hold was back at -55.5 ps. The global-route stage of commit 90e2bf0 holds the
tree cells in place and repairs hold a second time on the rerouted nets (run r07).

Detailed routing, GDS and views
-------------------------------

Detailed routing took 4,289 s on 8 threads and ended with no violation after seven iterations (61,008, 19,372,
16,328, 1,867, 468, 9, 7, then 0). Track assignment, which crashed in r02, passed. The routed block has 797,129 um
of wire (M2 134,874, M3 234,149, M4 199,246, M5 96,272, M6 110,760, M7 21,825) and 1,088,691 vias. Fill, the
final database and the GDS took 26 s, and the three timing views with their SPEF about two minutes.

.. image:: pictures/r06_final.png
   :width: 640

.. image:: pictures/r06_grt_congestion.png
   :width: 640

The logic sits in a band across the middle of the core and between the two bitmap macros, with empty rows in
the south-west and south-east corners. The congestion map shows the same band; global routing had no overflow.

Sign-off
--------

``signoff run signoff/iotlb.toml`` took 35 minutes on 8 cores. The pending list of the time still named checks that
had not yet run, so each of those failed only on its stale row. Without those rows the run passes design, bench,
coverage, mutants, gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals, and misses these:

.. list-table:: Misses of r06
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - Setup -90.7 ps at SS (5 endpoints); hold -28.5 ps at SS, -48.3 ps at TT and -62.5 ps at FF (800 endpoints)
   * - clocks
     - Port register 77.3 ps from the mean arrival (limit 55.6 ps); 9 clock pins at 74.8 ps slew at TT (limit 60)
   * - electrical
     - 349 pins over the 320 ps slew limit at SS, worst 695.5 ps; one output at 24.3 fF (limit 23.0 fF)
   * - rtl
     - ``u_walk_cache.s1_row_q[0]`` and ``s2_row_q[0]`` differ: synthesis tied the fill rows' valid bit to one

The worst setup path runs from the invalidation register to the walk-cache blocked flag. It is launched on a
gated branch at 338 ps and captured on the register tree at 238 ps, and a buffer driving 57.8 fF makes an XOR
take 300 ps:

.. code-block:: text

    16   49.6729  0.0492  0.0796  0.2547 ^ clkbuf_leaf_28_clk_core/Y (BUFx16f_ASAP7_75t_SL)
                  0.0173  0.0027  0.3381 ^ u_cmd.inv[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     7   57.8166  0.0274  0.0488  0.4832 v place5603/Y (BUFx6f_ASAP7_75t_L)
     1    0.8654  0.0282  0.2995  0.7828 ^ _118698_/Y (XOR2x2_ASAP7_75t_L)
                  0.1842  0.0111  1.3691 ^ u_walk_cache.s2_blocked_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    30   19.9543  0.0228  0.0273  1.3464 ^ clkbuf_leaf_58_clk_core_regs/Y (BUFx16f_ASAP7_75t_SL)
                                 -0.0907   slack (VIOLATED)

The worst hold path is a scan hop between two gated branches whose arrivals differ by 112 ps. The leaf buffer of
the later one drives 61.5 fF (16 delay buffers and gates) and takes 133.5 ps:

.. code-block:: text

                  0.0130  0.0021  0.2104 ^ u_cmd.ctx_vmid_q[243]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  0.0059  0.0002  0.2646 v u_cmd.ctx_vmid_q[380]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    16   61.4846  0.0411  0.1335  0.2551 ^ clkbuf_leaf_44_clk_core/Y (BUFx16f_ASAP7_75t_SL)
                  0.0112  0.0022  0.3225 ^ u_cmd.ctx_vmid_q[380]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0625   slack (VIOLATED)

Both come from the tree. On placement parasitics (r03) it met 350 ps of insertion and 80 ps of skew, but the
leaves of the gate tree drive up to 16 gate-delay buffers each over long wires, and on the routed block
``scripts/check_clock.tcl`` reads 426.6 ps of insertion and 165.0 ps of skew at SS. A probe of the r06 global-route
database found the gated branches' arrivals 67 to 77 ps later on global-route parasitics than on the placement
estimate that the tree stage balances against, while the register tree moved much less.

Power and drop
--------------

On the ``workload`` run at TT, signoff reads 47.1 mW: 25.6 mW in the ten macros, 15.8 mW in the clock network,
4.5 mW in sequential and 1.1 mW in combinational cells, and 1.6 mW of leakage. Each 256x128 macro counts 2.56 to
2.57 mW and each 64x256 macro 2.55 mW, so none falls below the specification's figure and no ``macro_mw`` is
added. Fed only at the M7 strap ends, the worst static drop is 9.11 mV on VDD (1.30%) and 8.66 mV on VSS (1.24%),
against 3%. The map shows the worst node of every pixel over both rails, red at 21 mV:

.. image:: pictures/r06_drop.png
   :width: 560

Own checks
----------

``scripts/check_slvt.tcl`` reads 2,890 SLVT cells of 78,624 (3.7%), ``scripts/check_grid_tracks.tcl`` 16.3% of
the M6 tracks and 29.6% of the M7 tracks under supply shapes, and ``scripts/check_gds_layers.py`` finds no shape on
M8, M9, V7, V8 or V9. ``scripts/check_clock.tcl`` fails as above. The scan and reset simulations first stopped on
the fill and decap cells in the netlist (commit 1c76a09 leaves them out). After that, ``make scan-sim`` flushes
all nine chains of the final netlist (14,220 flops, no bit wrong), and the four-state reset simulation of the
netlist still shows unknown ``xlt_rsp_valid`` and ``xlt_req_ready`` from ``u_miss_queue.link_q``, which the RTL of
commit dc2a28c resets.

Not done in this run: no ECO after routing, no antenna repair (the kit has no antenna rules, and signoff's
antenna check passes), and the lock was not compared because the checkout had no copy of the locked files beside
it.
