IOTLB integration notes
=======================

The IOTLB is a hardened block that translates the DMA addresses of one cluster. The chip places eight of them, one
beside each DMA cluster, and each is independent of the others. The block is a 3:2 rectangle with its long side
east-west, 280.368 x 190.080 um (53,292.3 um2), fixed at RTL freeze (commit dc2a28c). Plan with that outline and
the LEF abstract of the routed block.

Outline and pins
----------------

Each interface sits on the side that faces its partner. The IOTLB specification, section Floorplan, gives the pin
counts and layers.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Side
     - Pins
     - Connects to
   * - West
     - ``xlt_req_*``, ``xlt_rsp_*``
     - The DMA cluster
   * - East
     - ``walk_req_*``, ``walk_rsp_*``, ``clk_fab``, ``rst_fab_n``
     - The coherent fabric
   * - South
     - ``cmd_*``, ``cpl_*``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Command source, reset and test control
   * - Southwest corner
     - ``clk_core``
     - The end of the chip's clock spine

Supply
------

Connect VDD and VSS only at the ends of the block's M7 straps on the north and south edges. The block has no other
supply pin, and it uses no layer above M7. The block's static drop limit (3% of the supply, 21 mV at 0.70 V) is
measured from those strap ends down to the cell rails. The drop of the chip's grid up to the strap ends adds to it,
so the chip must budget its own share separately. The block takes about 49 mW at full rate (estimate, replaced by
the first measured figure).

Clocks and resets
-----------------

``clk_core`` runs at 900 MHz and ``clk_fab`` at 750 MHz, asynchronous to each other. Both clocks must run while
either reset is low. The block synchronises each reset to its own clock, so you can assert and release
``rst_core_n`` and ``rst_fab_n`` at any time and in any order, alone or together. Hold each reset low for at least
the time that the Interface chapter, section Resets, gives (16 cycles of ``clk_fab``). A request accepted before a
core reset takes effect is not answered, so the cluster must treat its outstanding requests as lost. After a core
reset, ``xlt_req_ready`` and ``cmd_ready`` stay low while the caches are cleared.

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

Hand-off views
--------------

``make views`` builds the views below from the routed database into ``build/iotlb/views``, and ``make gds`` the
GDS as ``build/iotlb/6_final.gds``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Routed layout, shapes on M1 to M7 only
   * - LEF
     - Abstract with the outline, pins and obstructions
   * - Liberty
     - Timing model at SS, TT and FF, one file per corner
   * - Netlist
     - Final Verilog netlist
   * - SPEF
     - Parasitics extracted from the final layout
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

Each corner's Liberty is written in its own tool session with only that corner loaded, so that every file holds the
arcs of its own corner. The timing models are written from the ``func`` constraints without the port driving
cell, which would otherwise add its delay to every arc. The kit has one set of extraction rules, so the SPEF of
every corner comes from the same rules.

The stack set-up script, which removes M8, M9 and their vias from the kit's technology and RC data at build time,
is handed over with the views, together with the note on grid track use on M6 and M7.
