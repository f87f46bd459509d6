Gate leaves of 16, the ECO's touched route and the slew stage (r26)
=================================================================

Release 1.2 (r25) missed two targets of its layout: the ``clk_core`` insertion delay read 352.4 ps at SS (limit
350 ps), and two loads of ``net6075`` were over the 320 ps slew limit at SS, TT and FF (design review R34 and
R35). r26 lays out the flow's answers to both on the same RTL (25f81c7):

- Clock tree (commit a80a6f6): a clock gate drives at most 16 registers, leaf buffers still 24.
- ECO (commit 7163c4a): the ECO route stage destroys only the wires of the nets that it changed, and a new last
  stage, ``5_3_slew``, judges the extracted routes of the block that is released and repairs what is over a
  limit, routing again only what it changed. Commit 8d01ebc added hold at every corner to its judgement and a buffer
  beside the pin of an input port whose net is over a limit, after the first attempt of the stage on this run
  (below).

r26 ran in the main checkout on 8 threads, from the clock tree on: ``make route`` at a80a6f6 with the ECO files of
7163c4a, then ``make views gds``. Synthesis, floorplan, power grid, scan and placement were not run again: their
stage inputs are those of r25 (the RTL of 25f81c7 and unchanged flow files), so their content stamps matched and
r25's databases of those stages, copied into a new build folder, were used as they stand.

Why the latest sink moved
-------------------------

On r25's final database with its slow SPEF (the own check's setting, 5% late derate), every one of the 351
leaves with no balancing buffer above it is a floor that the tree is balanced up to, and the latest of them were
the clock gates of 24 registers under ``clock_level3_clk_core_3``: their gate input saw the clock at 305 ps and
their latest register at 349.1 to 352.4 ps, 45 ps later. Gates of 9 registers took 30 ps and leaf buffers of 14
registers 20 ps from input to sink. r23's database (release 1.1) was not kept, so the two layouts were not compared
sink by sink; r25's placement, rebuilt from its RTL mends, put five of these 24-register gates under one
first-level buffer.

.. code-block:: text

    LEAF 352.4 in 305.5 _088360_ icg loads 24 leafdel 0 upperdel 0 clock_level1_clk_core_81,...,clock_level3_clk_core_3
    LEAF 349.5 in 305.4 _088356_ icg loads 24 leafdel 0 upperdel 0 clock_level1_clk_core_81,...,clock_level3_clk_core_3
    LEAF 347.5 in 317.3 _087171__clone_490 icg loads 9 leafdel 1 upperdel 0 ...
    icg n=1117 min 294.5 med 321.7 max 352.4
    buf n=316 min 296.1 med 328.1 max 348.8

Trial tree stages with gates of at most 16 and of at most 12 registers were started from r25's placement on 4
threads. The first stopped when its script was edited under it; r26's own tree stage (8 threads) is the case of
16. With 12 the tree balanced to 323.5 ps on placement parasitics and trimmed to 332.4 ps on the global routes,
against 323.4 and 334.5 ps with 16 (r25: 330.7 and 339.7 ps). 16 was kept: 12 adds 158 more clones for 2 ps at
the trim, which is within the stage's balancing step of 21 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup at SS, clk_core
     - Hold at FF, clk_core
   * - Clock tree and repair
     - 682
     - +70.0 ps
     - -22.5 ps (251 endpoints)
   * - Global route and repair
     - 997
     - +3.6 ps
     - +3.7 ps
   * - Detailed route
     - 4,903
     -
     -

The tree has 1,146 gate clones and 1,600 ``clk_core`` leaves (r25: 1,443). It balanced to 323.4 ps on placement
parasitics and trimmed to 334.5 ps on the global routes (r25: 339.7 ps). Global routing had no overflow in any
pass. The detailed route ended with no violation (55,601, 17,285, 14,800, 1,614, 412, 122, 58, 28, 6, 1, 1, 0).
The own clock check on the routed block and its extraction (``5_route.spef``) read:

.. code-block:: text

    PASS insertion 342.2 ps (limit 350), skew 57.6 ps (limit 80) over 13404 sinks at the slow corner

ECO
---

Read on the extracted routes, the ECO found setup at -27.0 ps at SS (31 endpoints), hold at -7.7 ps at FF (43
endpoints) and 82 pins over the slew limit at SS (worst 515.8 ps). Its route stage:

.. code-block:: text

    Scan-enable nets: 567, worst slew 380.6 ps, 45 over 200 ps chosen; heavy nets over 280 ps chosen: 11;
      56 split with 269 buffers (BUFx6f_ASAP7_75t_L), 0 left whole as one group
    [INFO RSZ-0038] Inserted 39 buffers in 47 nets.        (repair_design, 10% margin)
    [INFO RSZ-0032] Inserted 293 hold buffers.
    Cells: 84827 before, 86024 after, 1304 new, resized or moved, 17 swapped in place
    Nets unrouted: 986 of 2288 touched (touched)

Its detailed route stopped twice on DRT-1231, at ``u_cmd.vm_root_q[99]`` (SE) after 1,008 s and at
``u_walker.g_walk[2].u_context.s2_fill_row[91]`` (D) after 1,228 s, each a pin of a net that the ECO had not
touched; each following attempt unrouted that net as well. The third attempt routed clean in 2,544 s (9,841,
1,246, 963, 143, 46, 35, 6, 5, 4, 4, 4, 0). The three attempts took 4,780 s, against 5,100 s for r25's route of
every wire. The swap stage then made 1 setup swap and 8 slew swaps and read, on the extracted routes:

.. code-block:: text

    Setup at slow, after the ECO: WNS 7.5 ps, TNS 0.0 ps, 0 failing endpoints
    Hold at fast, after the ECO: WNS -2.8 ps, TNS -2.8 ps, 1 failing endpoints
    Max slew at slow, after the ECO: 5 pins over the limit, worst 499.8 ps

The slew stage (``5_3_slew``) judged that block on its extraction:

.. code-block:: text

    Routed block: 5 pins over the slew limit, 0 over the capacitance limit, 1 hold misses
      (hold at fast: WNS -2.8 ps, 1 endpoints under zero)
    _100420_/A      320.00  499.82 -179.82 (VIOLATED)     net6028
    _099451_/C      320.00  489.69 -169.69 (VIOLATED)     net6028
    _088374_/B      320.00  371.82  -51.82 (VIOLATED)     test_mode
    _088375_/A2     320.00  371.77  -51.77 (VIOLATED)     test_mode
    _088378_/B1     320.00  371.66  -51.66 (VIOLATED)     test_mode

Its first attempt, at 7163c4a, judged slew alone, and its repair (``repair_design`` with every other net held)
buffered ``net6028`` but not ``test_mode``, which an input port drives and which is held at 0 by case analysis.
It was stopped before its route ended, and commit 8d01ebc added the hold judgement and the port buffer. The
stage at 8d01ebc then ran:

- Round 1 (2,182 s): 2 hold buffers, ``slew_port_buffer_1`` (BUFx12f) beside ``test_mode``'s pin, 3 buffers on
  ``net6028``; 6 cells new, 10 nets routed again, clean after 69, 1, 1, 0 violations with no DRT-1231.
- Round 2 judged no pin over the slew or capacitance limit at any corner, and one hold endpoint,
  ``u_cmd.first_q[6]`` (SI), at -5.2 ps at SS, -3.3 ps at TT and -4.6 ps at FF, which round 1 had not seen
  under zero. It inserted 1 hold buffer and routed again.
- Round 3 judged the result and passed it on unchanged:

.. code-block:: text

    Routed block: 0 pins over the slew limit, 0 over the capacitance limit, 0 hold misses (hold at slow: WNS
      14.0 ps, 0 endpoints under zero; hold at typical: WNS 9.8 ps, 0 endpoints under zero; hold at fast: WNS
      5.2 ps, 0 endpoints under zero)

The stage's final database became ``5_3_slew.odb``, which the final stage read.

Sign-off
--------

The first whole run (``make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``) was stopped after 14
minutes: electrical passed every slew and capacitance item but failed on the pending row of release 1.2, which
nothing failed under any more ("remove the row"). With the row taken out, ``signoff run signoff/iotlb.toml -j 14
--record --out build/signoff-full`` ran the whole sign-off on the final database:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 1506 s
    PASS  slack        36 of 36 items passed, 1519 s
    PASS  ir           2 of 2 items passed, 2477 s
    PASS  drc          3 of 3 items passed, 2578 s
    PASS  clocks       16 of 16 items passed, 2783 s
    PASS  routing      6 of 6 items passed, 2906 s
    PASS  rtl          7 of 7 items passed, 4175 s
    SIGNOFF PASS iotlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack in func: setup +7.5 ps at SS, +179.0 ps at TT, +246.9 ps at FF; hold +20.8 ps at SS, +13.9 ps at TT
and +5.4 ps at FF. In shift, setup is +837.4 ps at SS and hold the same as in func. Power is 42.8 mW, and the
static drop 7.57 mV on VDD (1.08%) and 7.00 mV on VSS (1.00%). lock, design, size, structure, equiv, placement,
grid, lvs, bench, coverage, parasitics, corners, macros, power, exceptions, constrained, sdc, gatesim, crossings,
mutants and goals pass as well. The rtl check left 7 of 44,461 points to random cycles, which found no difference.
``runs/signoff.csv`` holds the run's figures. ``signoff run --release`` was not run.

The own checks (``make own-checks``, run beside the first sign-off attempt on the same final database and views) read:

.. code-block:: text

    PASS insertion 342.5 ps (limit 350), skew 57.4 ps (limit 80) over 13404 sinks at the slow corner
    PASS SLVT 2949 of 77124 placed cells (3.8%, limit 28%)
    PASS M6: 485 of 2970 tracks under supply shapes (16.3%, limit 30%), 97 shapes, spacing 0.032 um
    PASS M7: 1296 of 4381 tracks under supply shapes (29.6%, limit 30%), 144 shapes, spacing 0.032 um
    PASS scan shift: all 9 chains flush, 14242 flops, 180 s in all
    PASS reset-sim on the rtl, 16 s in all
    PASS reset-sim on the netlist, 57 s in all

.. image:: pictures/r26_final.png
   :width: 640

.. image:: pictures/r26_final_clock.png
   :width: 640

.. image:: pictures/r26_grt_congestion.png
   :width: 640

The pictures are r26's final layout, its clock nets alone (``make pictures``) and the congestion map of its global
route.

``make handoff-figures`` on the same build and ``build/signoff-full`` gave the figures of the integration notes and
the grid track note.

Next
----

- ``signoff run --release`` on r26.
- The touched ECO route stopped twice on DRT-1231 at pins of untouched nets, 37 minutes lost; unrouting the nets
  of cells that abut a changed cell before the route may avoid the restarts. Not tried.
- After the trim on global routes, the latest sinks at the global-route estimate are leaves with two balancing
  buffers above them, about 10 ps after the unbuffered floor; the trim's 21 ps step overshoots there. Not read
  further.
