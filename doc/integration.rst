IOTLB integration notes
=======================

The IOTLB is a hardened block that translates the DMA addresses of one cluster. The chip places eight of them, one
beside each DMA cluster, and each is independent of the others. The block is a 3:2 rectangle with its long side
east-west, 280.368 x 190.080 um (53,292.3 um2), fixed at RTL freeze (commit dc2a28c). It uses M1 to M7 only and
takes its supply at the ends of its M7 straps on the north and south edges.

Measured figures come from run r26, the database of release 1.3 (commit 8d01ebc), whose whole sign-off run ends
SIGNOFF PASS. ``make handoff-figures`` prints every measured figure of these notes from the build
folder and its sign-off reports. The SRAM macros have a typical Liberty view only, which every corner loads, so
figures that rest on the macros' timing or power are estimates.
Coordinates are in um from the southwest corner of the block in R0.

Hand-off views
--------------

``make views`` builds the views below from the routed database into ``build/iotlb/views``, and ``make gds``
streams the GDS. Both first rebuild any stage whose inputs have changed, up to the final database.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - View
     - File
     - Contents
     - Rests on
   * - GDS
     - ``build/iotlb/6_final.gds``
     - Routed layout with shapes on M1 to M7 only. The ten SRAM macros are empty cells, because the kit's
       fakeram macros have no layout.
     - Final DEF, the kit's cell GDS, the seven-layer KLayout technology
   * - LEF
     - ``iotlb.lef``
     - Outline, signal pins, VDD and VSS pins at the M7 strap ends, and obstructions on M1 to M7 over the whole
       outline
     - Final database, seven-layer technology LEF
   * - Liberty
     - ``iotlb_slow.lib``, ``iotlb_typical.lib``, ``iotlb_fast.lib``
     - Timing model at SS, TT and FF. Each arc is measured from the ``clk_core`` or ``clk_fab`` pin, so it
       includes the block's clock tree.
     - The corner's SPEF, the kit's cell views of that corner, and the ``func`` constraints without the port
       driving cell (``iotlb_model.sdc``)
   * - SPEF
     - ``iotlb_slow.spef``, ``iotlb_typical.spef``, ``iotlb_fast.spef``
     - Parasitics of the final layout
     - The kit's one set of extraction rules, so the three files hold the same values
   * - Netlist
     - ``iotlb.v``
     - Final Verilog netlist without tap, fill and decap cells and without supply ports
     - Final database
   * - SDC
     - ``iotlb_func.sdc``, ``iotlb_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes
     - The ``sdc.tcl`` helpers of the installed ``signoff`` command, which the files source

Each corner's Liberty is written in its own tool session with only that corner loaded, so that every file holds the
arcs of its own corner. The driving cell is left out of the timing models because it would otherwise add its delay
to every arc. No port arc passes through a macro. The SDC files place the external delays on the register nearest
the mean clock arrival (``at_mean_arrival``), so you must read them in a tool session where the ``signoff``
command is installed.

The grid track use note, Grid track use on M6 and M7, is handed over with the views.

Seven-metal stack set-up
------------------------

``scripts/stack/make_platform.tcl`` derives the seven-metal technology from the installed ASAP7 platform of
OpenROAD-flow-scripts. Set ``FLOW_HOME`` to the ``flow`` folder of that installation and name an output folder:

.. code-block:: sh

    export FLOW_HOME=/path/to/OpenROAD-flow-scripts/flow
    tclsh scripts/stack/make_platform.tcl build/platform

``make platform`` runs the same command into ``build/platform``, and every flow stage reads its output. The
script reads four kit files from ``$FLOW_HOME/platforms/asap7`` and writes a stripped copy of each.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Kit file
     - Output
     - Removed
   * - ``lef/asap7_tech_1x_201209.lef``
     - ``asap7_tech_7m.lef``
     - Layers M8, M9, V7, V8, V9 and Pad, vias VIA78, VIA89 and VIA9Pad, via rules M8_M7, M9_M8 and Pad_M9
   * - ``setRC.tcl``
     - ``setRC.tcl``
     - The V7 and V8 resistance lines
   * - ``openRoad/make_tracks.tcl``
     - ``make_tracks.tcl``
     - The M8, M9 and Pad track lines
   * - ``KLayout/asap7.lyt``
     - ``asap7_7m.lyt``
     - Layer map entries, connections and symbols of M8, M9, V7 to V9 and Pad

Apart from pointing the KLayout technology at the stripped LEF and at the kit's own layer properties file, the
script only removes. The kit's extraction rules and its DRC and LVS decks are used unchanged. The pad layer
is removed as well, because the detailed router took it for the via layer above M7 and crashed. The script stops
with an error when a kit file is missing, when any of the twelve layers, vias and via rules is not found, or when a
name of a removed layer is left in an output, so a kit with a different stack is not stripped silently.

Placing the eight copies
------------------------

Place every copy in R0. The pin sides and the clock corner below hold only in that orientation. A flipped copy would
also put its M4, M5 and M7 tracks off the chip's tracks, because the kit's track offsets are not symmetric within the
block's outline. Place each copy with its DMA cluster to the west, the coherent fabric to the east and the command
source to the south. Each copy needs its own end of the clock spine and its own reset nets, which the sections Clocks
and Resets describe.

With the kit's track offsets on the chip, place the origin of each copy at an x that is a multiple of 0.192 um and
a y that is a multiple of 0.048 um. The signal pins and the M7 strap centres then fall on the chip's M4, M5 and M7
tracks. The chip's M7 grid must meet every strap end on both edges at x = X + 3.152 + 3.84 k (VSS) and
X + 5.072 + 3.84 k (VDD) for k = 0 to 71, where X is the copy's origin. The strap table is in Grid track use on M6
and M7, section Strap ends on the north and south edges. Copies that share one chip M7 pattern must therefore sit
at x steps that are multiples of 3.84 um. Side by side, the shortest such step is 284.16 um (a gap of 3.792 um),
but the gap must also hold the chip's routes to the west and east pins, which sets the real spacing.

The following areas are kept out:

* The LEF obstructs M1 to M7 over the whole outline, so no chip wire or cell may cross a copy. The die has no
  layer above M7.
* The chip's shapes touch a copy only at its signal pins and at its strap ends.
* The ``clk_core`` pin lies from y = 0 to y = 0.48 inside the outline, so nothing of a copy lies outside its
  die. Abstracts built before commit e02501e, such as r07's, centred the pin on the south edge, 0.24 um below the
  outline.

Pins
----

Each interface sits on the side that faces its partner. The north edge holds only supply pins. The LEF gives every
pin's shape, and the table sums them up by side. West and east pins are 0.084 x 0.024 um on M4, south pins
0.024 x 0.084 um on M5.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 14 46 10 30

   * - Side
     - Pins
     - Count
     - Pin centres
   * - West, x = 0
     - ``xlt_req_*``, ``xlt_rsp_*``
     - 141
     - y = 87.228 to 100.668
   * - East, x = 280.368
     - ``walk_req_*``, ``walk_rsp_*``
     - 122
     - y = 90.204 to 99.804, and 22 bits of ``walk_rsp_data`` at y = 4.188 to 6.204
   * - East
     - ``clk_fab``, ``rst_fab_n``
     - 2
     - y = 99.900 and 95.004
   * - South, y = 0
     - ``cmd_*``, ``cpl_*``
     - 101
     - x = 121.212 to 140.316
   * - South
     - ``rst_core_n``, ``test_mode``, ``scan_out``, ``scan_en``
     - 12
     - x = 83.868 to 84.924
   * - South
     - ``scan_in``
     - 9
     - x = 8.220 to 8.988
   * - South, at the southwest corner
     - ``clk_core``
     - 1
     - x = 3.180, 0.024 x 0.480 um on M5

Supply
------

Connect VDD and VSS only at the ends of the block's M7 straps on the north and south edges. Each net has 72
straps of 0.544 um at a pitch of 3.84 um, so the chip's grid meets 144 strap ends on each edge. The block has no
other supply pin.

The block's static drop limit (3% of the supply, 21 mV at 0.70 V) is measured from those strap ends down to the
cell rails. The drop of the chip's grid up to the strap ends adds to it, so the chip must budget its own share
separately.

.. list-table:: Power and static drop (r26, estimates)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Power on the bench's workload run at TT
     - 42.8 mW, of which 25.6 mW in the macros
   * - Current in each rail
     - about 61 mA, about 0.42 mA for each strap end
   * - Worst drop on VDD, from the strap ends
     - 7.57 mV (1.08%)
   * - Worst drop on VSS, from the strap ends
     - 7.00 mV (1.00%)

The drop is solved with every strap end on both edges held at the supply. The macro power comes from the macros'
Liberty alone, so power and drop are estimates. The current is the power divided by the supply. If the chip holds
the total drop to the cell rails at 3%, r26 leaves its grid 13.4 mV on VDD and 14.0 mV on VSS up to the strap ends.

Clocks
------

``clk_core`` runs at 900 MHz and ``clk_fab`` at 750 MHz, asynchronous to each other. ``clk_core`` enters on M5 at
the south edge, 3.18 um from the southwest corner, where the chip's clock spine must end. ``clk_fab`` enters on M4
at the east edge. In r26 the pins load the chip's clock nets with 8.8 fF and 4.4 fF at SS.

The port budgets are measured from the clock arrival at the register nearest the mean arrival (the reference
register of the sign-off SDC). The chip's clock tree must therefore clock every partner register at the same time
as that register, which is the arrival at the block's pin plus the Mean column below. To the spine, the block
looks like a sink with that insertion delay. The Liberty views carry the tree in their arcs, so chip-level timing
with them needs no added latency.

.. list-table:: Clock arrival from the pin, ``func`` mode (r26)
   :header-rows: 1
   :widths: 16 12 18 30 24

   * - Clock
     - Corner
     - Earliest
     - Mean (reference register)
     - Latest
   * - ``clk_core``
     - SS
     - 266.5 ps
     - 293.7 ps
     - 317.7 ps
   * - ``clk_core``
     - TT
     - 213.1 ps
     - 238.3 ps
     - 257.3 ps
   * - ``clk_core``
     - FF
     - 185.2 ps
     - 209.8 ps
     - 229.4 ps
   * - ``clk_fab``
     - SS
     - 93.9 ps
     - 102.0 ps
     - 110.0 ps
   * - ``clk_fab``
     - TT
     - 72.8 ps
     - 78.5 ps
     - 84.5 ps
   * - ``clk_fab``
     - FF
     - 61.6 ps
     - 66.1 ps
     - 70.9 ps

The table gives the sign-off arrivals at the register clock pins without the OCV derate. With the 5% late derate on
every cell and net, ``scripts/check_clock.tcl`` reads 342.5 ps at the latest ``clk_core`` register at SS and
57.4 ps of skew in r26, within the specification's limits of 350 ps and 80 ps. At TT it reads 276.9 ps and 49.1 ps,
and at FF 246.8 ps and 49.0 ps. The reference registers are ``u_sweep.state_q[8]`` on ``clk_core`` and
``u_walk_port.u_response_fifo.memory[8][49]`` on ``clk_fab``.

Each copy needs its own end of the ``clk_core`` spine at its southwest corner and its own ``clk_fab`` branch at
its east edge. No signal runs between copies, so their arrivals need not match each other. Balance each
``clk_core`` end against the registers of the copy's DMA cluster and command source, and each ``clk_fab`` branch
against the fabric registers that talk to that copy.

Port budgets
------------

The chip's part of each port path must fit in the external delay of the table. For an input, this part is the
partner register's clock to output, its logic and the wire to the pin. For an output, it is the wire from the pin
and the partner register's setup. Both are measured from the reference arrival. The minimum external delay is 0 ps on
every port, so the chip's shortest path must not be negative when its partner register is clocked at the
reference arrival. The slack columns give what r26 leaves inside the block. They come from the sign-off's slack of
each endpoint, so an input path that ends on a register whose worst path starts elsewhere is not counted.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 28 28

   * - Ports
     - Clock
     - External delay
     - Worst setup slack at SS, in and out (r26)
     - Worst hold slack at FF, in and out (r26)
   * - ``xlt_req_*``, ``xlt_rsp_*``
     - ``clk_core``
     - 445 ps
     - +160.0 ps, +380.3 ps
     - +24.9 ps, +57.2 ps
   * - ``cmd_*``, ``cpl_*``
     - ``clk_core``
     - 555 ps
     - +53.8 ps, +346.3 ps
     - +22.1 ps, +43.3 ps
   * - ``walk_req_*``, ``walk_rsp_*``
     - ``clk_fab``
     - 730 ps
     - +257.1 ps, +383.0 ps
     - +23.2 ps, +56.3 ps

The scan, test and reset pins have 40% of their clock's period outside the block in ``func`` (445 ps on
``clk_core``, 534 ps on ``clk_fab``) and 4.0 ns in ``shift``. In r26 every input meets hold at SS, TT and FF;
the least input hold slack is +17.2 ps at FF on ``scan_in[3]``. 41 inputs, among them the resets, ``scan_en`` and
``test_mode``, start no endpoint's worst hold path, so the sign-off reports give them no figure of their own.

Resets
------

``rst_core_n`` enters at the south edge and ``rst_fab_n`` at the east edge. Both clocks must run while either reset is
low. The block synchronises each reset to its own clock, so you can assert and release ``rst_core_n`` and
``rst_fab_n`` at any time and in any order, alone or together. Hold each reset low for at least the time that the
Interface chapter, section Resets, gives (16 cycles of ``clk_fab`` and of ``clk_core``, whichever is longer: 21.3 ns
at 750 MHz and 900 MHz). A pulse shorter than that is not allowed, so the reset nets must be free of glitches. A request accepted before a core reset takes effect is not
answered, so the cluster must treat its outstanding requests as lost. After a core reset, ``xlt_req_ready`` and
``cmd_ready`` stay low while the caches are cleared (at most 400 ``clk_core`` cycles).

The resets of the eight copies need no balancing among each other or against the clocks. Drive each copy's
``rst_core_n`` from the reset of its DMA cluster and each ``rst_fab_n`` from the fabric's reset, or drive every copy
from one net. In ``test_mode`` the reset synchronisers pass the pins straight through to the registers' reset logic,
so the chip must then time its reset nets as ``shift`` mode inputs.

Fabric
------

The fabric must obey these rules:

* It gives no answer to a read that it accepted before ``rst_fab_n`` was released. This includes reads accepted
  while ``rst_fab_n`` was low and in the cycles before the block saw it fall.
* It may answer reads in any order, and it matches answers to reads by ``walk_rsp_id``. The block has at most one
  read outstanding for each ID.
* It keeps ``walk_rsp_valid`` and the answer unchanged until the transfer.

An answer with ``walk_rsp_err`` set ends the walk with a fault, which the requests of that walk receive. The time
that a SYNC takes depends on how quickly the fabric answers the reads of aborted walks.

Cluster
-------

The cluster keeps tags unique among its outstanding requests, because responses can leave out of request order. A
hit overtakes an older miss.

Software
--------

Software must follow these rules when it changes the tables:

* After VM_SET changes a VM's stage-2 root, or gives a VMID to another VM, send INV_S2_VM for that VMID and then a
  SYNC before relying on the new tables.
* After CTX_SET changes a context's stage-1 root, send INV_S1 for all VAs of that ASID and then a SYNC before
  relying on the new tables.
* Treat the first VM_SET of a VMID, and the first CTX_SET of a context, after power-on or a core reset as such a
  change. A request accepted before the SYNC can start a walk that finds no entry, and later requests to that page
  attach to the walk and get its fault 3.
* After moving a stage-1 table in stage 2, send INV_S1 for the affected VAs (or all VAs) as well as INV_S2. INV_S2
  removes only translations whose final IPA lies in the invalidated page, not those whose stage-1 tables lie there.

A SYNC completes only when every earlier invalidation has taken full effect. The Interface chapter, section
Synchronisation, gives the exact guarantee.

Scan
----

The block has 9 scan chains, chains 0 to 7 on ``clk_core`` and chain 8 on ``clk_fab``. No chain crosses clocks. In
``shift`` mode both clocks run at 100 MHz. ``scan_en`` also drives the clock gates' test enable. In ``test_mode``
the reset synchronisers pass ``rst_core_n`` and ``rst_fab_n`` straight through, so the tester controls reset
directly. Hold ``scan_en`` and ``test_mode`` low in functional operation. The chain lengths are those of the
stitched layout, which the run records give.
