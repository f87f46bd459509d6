IOTLB specification
===================

The IOTLB translates the guest DMA addresses of one DMA cluster in two stages, from virtual address (VA) to
intermediate physical address (IPA) with the guest's tables, and from IPA to physical address (PA) with the
hypervisor's. A request that hits in the leaf cache is answered four cycles after it is accepted, and hits flow at
one per cycle, which gives 900 M translations a second at 900 MHz. A request that misses waits in the miss queue for
a nested table walk. The walk reads descriptors over the fabric port, which runs on its own clock, and fills the
leaf cache and two walk caches. Configuration, invalidations and syncs arrive as packets on the command port. The
block is one hardened level on the ASAP7 kit with the metal stack cut to M1 to M7, and the chip carries eight of
them, one per DMA cluster.

You will find the behaviour at the ports in the Interface chapter, and the row formats and pipeline registers as
built in the Microarchitecture chapter. Where this chapter and the Lerma IOTLB requirements differ, the
requirements stand.

This chapter describes release 1.3 of the block, built from commit 8d01ebc (run r26) on the RTL of 25f81c7.
Its whole sign-off run ends SIGNOFF PASS, as the README states.

Fixed names
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Name
   * - Level and top module
     - ``iotlb``, one flat level. Sign-off configuration ``signoff/iotlb.toml``, locked limits
       ``signoff/iotlb.limits.toml``.
   * - Clocks
     - ``clk_core`` (1111 ps), ``clk_fab`` (1333 ps)
   * - Resets
     - ``rst_core_n``, ``rst_fab_n``, active low and asynchronous to the clocks
   * - Modes
     - ``func``, ``shift`` (both clocks at 10 ns)
   * - Sizing parameter
     - ``WALKS``, the number of walks in flight
   * - SRAM wrappers
     - ``sram_256x128`` (fakeram_256x128), ``sram_64x256`` (fakeram7_64x256)
   * - Cell wrappers
     - ``clock_gate`` (ICGx1), ``sync_2ff``, ``reset_sync``

``clk_core`` is the first clock in design.json and in every SDC, so the sign-off period is its period.

Each SRAM wrapper carries the project's own behavioural model of its macro. The model writes the whole row and
returns undefined read data after a cycle without ``ce_in``. The kit's model of the 256x128 macro ORs the new data
into the row, so it can never clear a bit, and the kit ships only an empty stub for the 64x256 macro.

Clocks, resets and modes
------------------------

``clk_core`` (900 MHz) clocks everything except the fabric half of the walk port, which runs on ``clk_fab``
(750 MHz). The two clocks are asynchronous. Only the walk port FIFOs, whose Gray-coded pointers pass through
``sync_2ff``, and the reset handshake of those FIFOs cross between them.

Each reset pin has its own ``reset_sync``, which asserts and releases the reset on edges of its own clock. Every
register has a synchronous reset, because the ASAP7 scan flops have no asynchronous one. The Interface chapter,
section Resets, gives what each reset does at the ports, its minimum low time and the rule that no port accepts a
transfer while the logic behind it is in reset. Behind the ports the sequence is as follows.

* The walk port FIFOs reset by handshake. A reset on either side raises a request that is synchronised into the
  other domain. Each side stops FIFO traffic when it sees the request, and the pointers and pointer synchronisers of
  both sides are cleared only after both sides have seen it.
* After a core reset the caches are cleared by an initialisation pass over the 256 sets of every 256x128 macro and
  the 64 rows of both bitmaps. Even with the bitmap rows written after the cache sets, the pass takes at most 320
  cycles, inside the 400 cycles that the Interface chapter allows. Meanwhile the fabric side counts the reads still
  outstanding, drops their answers and holds ``walk_req_valid`` low until the count is zero.
* A fabric reset alone cancels every outstanding read. Walks that wait on a read send it again once the fabric
  side has left reset, and hits go on.

In ``test_mode`` the reset synchronisers pass the pins through. In ``shift`` mode both clocks run at 10 ns, and
``scan_en`` drives the SE pin of every clock gate.

Clock gating is inferred at synthesis (Yosys ``clockgate`` with ICGx1_ASAP7_75t_R) for groups of at least 8 flops.
Scan uses SDFH flops, which the project's own script swaps in and stitches into 8 chains on ``clk_core`` and 1 on
``clk_fab``. No chain crosses clocks, and none ends on the first stage of a synchroniser.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Storage
   * - Lookup pipeline
     - Accepts a request, reads the four leaf ways, compares, and answers or passes a miss on.
     - 4 x ``sram_256x128``, stage registers
   * - Response queue
     - Merges hits and walk answers onto ``xlt_rsp_`` and absorbs back-pressure.
     - FIFO in flops
   * - Miss queue
     - Holds 16 waiting misses and merges misses to one page.
     - 16 entries in flops
   * - Walk tracker
     - Runs ``WALKS`` walk contexts. Each context is a state machine that steps one nested walk and records every
       IPA that the walk uses.
     - ``WALKS`` contexts in flops
   * - Walk caches
     - Stage-1 non-leaf descriptors and stage-2 IPA-to-PA entries.
     - 2 x ``sram_256x128`` each
   * - Reverse bitmaps
     - For each IPA-signature bucket, one bit per set that holds an entry built through it.
     - 2 x ``sram_64x256`` (leaf cache, stage-1 walk cache)
   * - Walk port
     - Carries reads from ``clk_core`` to ``clk_fab`` and answers back, and counts outstanding reads.
     - Two asynchronous FIFOs
   * - Command unit
     - Decodes packets, holds the VM and context tables, starts invalidations and completes syncs.
     - Tables in flops
   * - Sweep engine
     - Visits the sets that an invalidation can reach, invalidates matching ways and rewrites the bitmap bits and
       block flags.
     - Block-set vectors (2 x 256 flops)

Lookup
~~~~~~

A hit accepted on edge k moves through the pipeline as the table shows. Tag compare, page-size mask and way select
have the whole cycle after the SRAM read, because the 4-cycle bound leaves them no other.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - k
     - The request register captures the request.
   * - k+1
     - The four leaf SRAMs capture the set index (VA[19:12]).
   * - k+2
     - The compare register captures the hit, the selected way's PA and permissions, or the miss.
   * - k+3
     - The response register drives ``xlt_rsp_``.
   * - k+4
     - The cluster samples the response.

The tag holds VA[47:20], the VMID, the ASID, a global bit, the page size (4 KiB, 2 MiB or 1 GiB) and a valid bit,
64 bits in all. The page size is that of the combined translation, the smaller of the two stages' sizes. A 2 MiB or
1 GiB entry is filled into the set of the VA that missed, and the compare masks the VA bits below its size. The way
select is a priority select that takes the lowest matching way.

.. list-table:: Leaf row (one 128-bit word of a leaf way)
   :header-rows: 1
   :widths: 40 15 45

   * - Field
     - Bits
     - Note
   * - Tag
     - 64
     -
   * - PA[47:12]
     - 36
     -
   * - Permissions
     - 6
     - R, W, X of each stage
   * - Stage-1 leaf size
     - 2
     - Used by stage-1 invalidations
   * - Stage-2 mapping size
     - 2
     - Used by stage-2 invalidations
   * - IPA signature
     - 16
     -
   * - Spare
     - 2
     -

The signature is a hash of the VMID and of the final IPA aligned to the size of the stage-2 mapping that translated
it. The bucket (6 bits) is a hash of the VMID and IPA[47:21] for 4 KiB and 2 MiB stage-2 mappings, and of the VMID
and IPA[47:30] for 1 GiB ones. A stage-2 invalidation therefore sweeps at most two buckets, whatever the mapping
size. A stage-1 walk cache entry carries the signature and bucket of the IPA that its descriptor was read from.

Walk caches
~~~~~~~~~~~

The stage-1 walk cache holds non-leaf descriptors, tagged by VMID, ASID, VA prefix and level and indexed by the
level's VA prefix. The stage-2 walk cache holds IPA-to-PA entries, tagged by VMID and by the IPA aligned to the
entry's stage-2 size, and indexed by IPA[19:12] of the page that missed. Each has 2 ways by 256 sets.

Reverse bitmaps and block-set vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bitmap has one 256-bit row per bucket and one bit per set. A fill sets its bucket's bit for its set by
read-modify-write of the row, because the macro has no bit mask. The leaf bitmap serves the leaf cache and the
other serves the stage-1 walk cache. The stage-2 walk cache needs none, because its entries are tagged by IPA.

A block entry can sit in any set, because each VA that misses in it gets its own copy. The leaf cache and the
stage-2 walk cache each keep a 256-bit vector with one flag per set that holds a block entry. A leaf set is flagged
when either stage's size exceeds 4 KiB, and a stage-2 walk cache set when the entry's stage-2 size does. An
invalidation by address visits the address's own set and every flagged set, and rewrites the flags.

A bucket bit or block flag may stay set after its entries are gone, which costs only sweep time. It is never clear
while the set holds an entry of its bucket or a block entry, or while a fill to the set is pending.

Walk tracker and miss queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walk translates the VA through the 4 stage-1 levels (4 KiB granule, 48-bit VA) and every stage-1 table IPA and
the final IPA through the 4 stage-2 levels (48-bit IPA). A walk therefore uses up to 5 IPAs, and a walk that finds
nothing cached reads at most 24 descriptors (four stage-1 reads and five stage-2 walks of four reads). The stage-1
root comes from the context table and the stage-2 root from the VM table. A request with no valid context or VM
entry gets a fault response and is not cached.

Each walk records an IPA, with its stage-2 size once known, at least one cycle before it looks the IPA up. The read
ID of a walk's fabric reads is its index, and a walk has at most one read outstanding.

The miss queue holds up to 16 misses that wait for a walk or for the answer of the walk they are attached to.

Command unit and sweep engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command unit executes packets in order. It holds the VM table (16 entries) and the context table (32 entries),
which are consulted when a walk starts. An invalidation is loaded into the broadcast register, where it stays until
its sweep has ended.

The sweep engine visits the sets that the invalidation can reach. For a stage-2 invalidation these are the sets
marked in the invalidation's two bucket rows of each bitmap, and the IPA's own set and the flagged sets of the
stage-2 walk cache. For a stage-1 invalidation of one VA they are the VA's own leaf set, the flagged leaf sets and
the stage-1 walk cache sets that the VA's prefixes index. An invalidation of all VAs and INV_S2_VM visit every
set. The search for the next marked set over a 256-bit row takes
two stages.

Each visited leaf set needs a read, and a write when it holds a matching entry. Under an unbroken hit stream each
access waits 8 cycles and takes its slot 2 cycles later (ordering rule 3), so a visited set costs 14 cycles, and
24 when it holds a matching entry. An invalidation followed by a SYNC then takes 50 + 14 V + 10 M cycles from the
invalidation to the SYNC's completion, with V visits of which M find a match, and 104 + 14 V + 10 M with the two
passes of a stage-2 invalidation. The constant holds execution, hashing, settling, the search for marked sets and
the SYNC's own settle and drain. Without hits the terms are 5 V + M.

The worst case is a stage-2 invalidation whose two bucket rows are full, 512 visits. Counted with a match in every
visited set it ends within 104 + 512 x 24 = 12,392 cycles. A set's first visit removes every matching way,
however, and no fill of a matching translation can land while the invalidation is active, so at most 256 of the
512 visits find a match. The largest case measured, INV_S2 of a page of a 1 GiB stage-2 block through which 768
cached translations were built (three a set), took 9,829 cycles from the SYNC's acceptance to its completion
(9,832 from the invalidation). One sweep at most is still running when a SYNC is accepted, because the command
unit loads an invalidation only once the sweep before it has ended. The Interface chapter's SYNC bound of 13,000
cycles is the 12,392 cycles with room for the fills of walks in flight and the restart of aborted walks.

.. list-table:: Sweeps under an unbroken hit stream, measured by the bench's ``sweep_cost`` test (commit 35d1fc4, seed 1)
   :header-rows: 1

   * - Invalidation
     - Visits (with a match)
     - Cycles from the invalidation to the SYNC's completion
     - Without hits
   * - INV_S1, one ASID, all VAs, 16 entries cached
     - 256 (16)
     - 3,794
     - 1,346
   * - INV_S1, all ASIDs, all VAs, leaf cache full
     - 256 (256)
     - 6,194
     - 1,586
   * - INV_S2_VM, leaf cache full
     - 256 (256)
     - 6,194
     - 1,586
   * - INV_S2 of a page of a 1 GiB stage-2 block, 768 translations cached through it
     - 512 (256)
     - 9,832
     - 2,920

Walk port
~~~~~~~~~

The request FIFO carries a read (``addr``, 45 bits, and ``id``, 4 bits) from ``clk_core`` to ``clk_fab``. The
response FIFO carries the answer (``data``, 64 bits, ``id`` and ``err``) back. The fabric side counts outstanding
reads for the resets. At most ``WALKS`` reads are outstanding, one per walk, and the 4-bit ID covers up to 16 walks.

Ordering rules
--------------

The rules below govern every case where two operations meet on one set, page or resource. The Models chapter
describes the Murphi models of these rules and records what they decide.

#. **One walk per page.** At most one walk is in flight for a (VMID, ASID, VA page). Every incoming miss is
   compared by page with every waiting miss and every walk, and attaches to the one that matches. A walk answers
   every miss attached to it from its own result.
#. **Acceptance by credit.** ``xlt_req_ready`` is a register. It is high only when the miss queue and the response
   queue have room for every request already in the pipeline plus one more, so the SRAM read stage never stalls.
#. **Leaf cycles for fills and sweeps.** Fills and swept sets take leaf SRAM cycles from lookups. The read and the
   write of a fill or of a visited set each wait for a slot of their own. An access that has waited 8 cycles holds
   ``xlt_req_ready`` low for one cycle and takes the slot that this frees, so neither starves under a stream of
   hits. A visited set with no match closes the request port for one cycle, and a fill or a set with a match for
   two. The bench measures ``hits_per_cycle`` over a window with no fill or sweep.
#. **Fill order.** A fill reads the set first and writes only if the translation is absent, so a fill never makes
   two ways match one request. It takes the first invalid way, else the way named by a per-set round-robin pointer.
   The bitmap mark is written before the leaf way, and bitmap reads and writes pass one at a time through the
   bitmap port, so a sweep that reads the row after the leaf way has landed sees the mark.
#. **Invalidations against walks.** An invalidation is compared with every walk in flight in every cycle until its
   sweep has ended. A stage-2 invalidation (VMID, IPA) is compared with every IPA that a walk has recorded, aligned
   to the recorded stage-2 size. A stage-1 invalidation (VMID, one or all ASIDs, one or all VAs) is compared with
   each walk's VMID, ASID and VA page. A matching walk is aborted. Its fill commits only in a cycle in which the walk
   has no match, and its pending fills are dropped. It restarts from the stage-1 root once its outstanding fabric
   read has returned and been dropped.
#. **Sync.** A SYNC completes, with one ``cpl_`` beat, only after every earlier invalidation has ended its sweep,
   every walk that they aborted has restarted, and every response that may carry a translation that they removed
   has left the block.
#. **Response port.** Hits have priority on the response port, and a walk answer waits at most 16 cycles before
   the request port is held for one cycle.

Rules 8 to 13 close the cases R18 to R23 of the Design review chapter.

8. **Stage-1 size.** The leaf row records the stage-1 leaf size, and a leaf set is flagged when either stage's size
   exceeds 4 KiB. A stage-1 invalidation by VA therefore reaches every 4 KiB piece of a 2 MiB or 1 GiB guest page
   that stage 2 maps with 4 KiB pages, and compares it at the stage-1 size.
9. **Fill pending.** A sweep never clears a bucket bit or block flag of a set with a fill pending.
10. **Size not yet known.** An invalidation compares a walk whose leaf size is not yet known at 1 GiB alignment, in
    both stages (VA[47:30] for a stage-1 invalidation, IPA[47:30] for a stage-2 one).
11. **INV_S2_VM.** INV_S2_VM removes every entry of its VMID from all three caches and aborts every walk of that
    VMID.
12. **Way select.** The way select is a priority select, so a response comes from exactly one way even when the
    guest's tables make two ways match.
13. **Fabric reset.** The fabric answers no read that it accepted before ``rst_fab_n`` is released.

Sizes
-----

``WALKS`` is 6, the low end of its range of 6 to 10. The hit rate does not depend on it, only the number of
misses served at once. The first synthesis gave 79,804 cells at ``WALKS`` = 8, of which the walk tracker held
32,429, so each walk costs about 4,000 cells, not the 1,500 that the plan estimated. The value nearest the planned
50,000 cells is therefore 6, which gave 69,574 cells (``make synth``, commit c25efeb). Registering the walk
answer, the walk-cache macro inputs and the miss queue's start for timing (commit 2dc94d7) brought this to 71,785.
The table below gives the count of each unit at that commit.

.. list-table:: Cells after synthesis at ``WALKS`` = 6
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
   * - Walk tracker (``u_walker``)
     - 24,077
     - 3,901
     - 85
   * - Sweep engine (``u_sweep``)
     - 11,697
     - 1,381
     - 3
   * - Command unit with VM and context tables (``u_cmd``)
     - 9,577
     - 3,468
     - 51
   * - Miss queue (``u_miss_queue``)
     - 8,124
     - 1,598
     - 19
   * - Walk port (``u_walk_port``)
     - 4,712
     - 1,501
     - 22
   * - Fill unit (``u_fill``)
     - 4,097
     - 677
     - 1
   * - Reverse bitmaps (``u_bitmap``)
     - 3,053
     - 554
     - 4
   * - Walk caches (``u_walk_cache``)
     - 3,522
     - 794
     - 3
   * - Lookup pipeline (``u_lookup``)
     - 2,465
     - 307
     - 2
   * - Response queue (``u_rsp_queue``)
     - 1,595
     - 405
     - 7
   * - Reset synchronisers and top
     - 30
     - 8
     - 0
   * - Total after flattening
     - 71,785
     - 14,594
     - 197

.. list-table:: Macros
   :header-rows: 1
   :widths: 28 20 8 16 14 14

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Bits
   * - Leaf cache, ways 0 to 3
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - 5,617.9
     - 131,072
   * - Stage-1 walk cache, ways 0 and 1
     - fakeram_256x128
     - 2
     - 16.72 x 84.0
     - 2,809.0
     - 65,536
   * - Stage-2 walk cache, ways 0 and 1
     - fakeram_256x128
     - 2
     - 16.72 x 84.0
     - 2,809.0
     - 65,536
   * - Leaf bitmap
     - fakeram7_64x256
     - 1
     - 33.25 x 46.8
     - 1,556.1
     - 16,384
   * - Stage-1 walk bitmap
     - fakeram7_64x256
     - 1
     - 33.25 x 46.8
     - 1,556.1
     - 16,384
   * - Total
     -
     - 10
     -
     - 14,348.0
     - 294,912

.. list-table:: Storage in flops
   :header-rows: 1
   :widths: 26 56 18

   * - Unit
     - Contents
     - Flops
   * - VM table
     - 16 x (valid 1, VMID 16, root PA[47:12] 36)
     - 848
   * - Context table
     - 32 x (valid 1, VMID 16, ASID 16, root IPA[47:12] 36)
     - 2,208
   * - Miss queue
     - 16 x (valid 1, VMID 16, ASID 16, VA[47:12] 36, tag 8, attached walk 5)
     - 1,312
   * - Walk contexts
     - ``WALKS`` x about 360 (request 69, five IPA records of IPA[47:12], size and valid at 39 each, and about
       95 of walk state)
     - about 2,900
   * - Block-set vectors
     - 2 x 256
     - 512
   * - Sweep row
     - One bitmap row
     - 256
   * - Request register
     - valid 1, VA[47:12] 36, VMID 16, ASID 16, tag 8
     - 77
   * - Broadcast register
     - valid 1, kind 2, all-ASID and all-VA 2, VMID 16, ASID 16, page 36
     - 73
   * - Response queue
     - Entries of tag 8, PA 36, permissions 3, fault 2
     - 49 an entry
   * - Walk request FIFO
     - Entries of address 45, ID 4
     - 49 an entry
   * - Walk response FIFO
     - Entries of data 64, ID 4, error 1
     - 69 an entry

The rows with a total come to about 8,200 flops at ``WALKS`` = 8. The estimate of about 12,000 scan flops leaves
about 3,800 for the queues and FIFOs, the compare and response registers and the control state. The queue depths
are given in the Microarchitecture chapter, and the first synthesis replaces both totals.

Floorplan
---------

Outline
~~~~~~~

The core is a 3:2 rectangle with its long side east-west, at a starting utilisation of 50%. The RTL is frozen
at commit dc2a28c, and the outline below is fixed from the synthesised netlist of that commit. Any later RTL
change needs a reason from a report, a review finding or a failing test, and a change of outline needs the same.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - Cell area with scan flops (14,232 flops as SDFHx1)
     - 10,973.7 um2
   * - Macro area
     - 14,348.0 um2
   * - Core area at 50%, (10,973.7 + 14,348.0) / 0.5
     - 50,643.4 um2
   * - Core, width snapped to 0.432 um and height to 2.16 um
     - 276.048 x 185.760 um (51,278.7 um2)
   * - Core margin on each side
     - 2.16 um
   * - Die (width x height)
     - 280.368 x 190.080 um
   * - Die area (die_area_um2)
     - 53,292.3 um2

The snapping leaves a starting utilisation of 49.4% (25,321.7 um2 of 51,278.7 um2). The estimate that sized the plan (about 50,000
cells, 44,696 um2 of core) was short because the synthesised netlist has 71,757 cells and 14,232 flops at
``WALKS`` = 6.

The floorplan stage takes the die's width and height as fixed values, not from the netlist's cell area, so an
RTL change after freeze cannot move the outline. The project floorplan check fails when the placed die differs
from 280.368 x 190.080 um, and the locked limits hold ``die_area_um2`` between 53,290 and 53,295 um2.

Macro placement
~~~~~~~~~~~~~~~

The eight 256x128 macros fill a north band, above about y = 85 um. They stand in face-to-face pairs whose pin
edges (M4, on the west edge of a macro in N) face a 14 um channel, so the west macro of a pair is in FN and the
east one in N. Each pair is 2 x 16.72 + 14 = 47.4 um wide, and the four pairs take 190 um of the 259 um width,
which leaves 69 um for halos and the gap between the halves. The macros sit flush with the core edge, so no short
row is left beside them, and the rows next to them keep every cell within 30 um of a tap.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Macros
     - Place
     - Orientation
   * - Leaf ways 0 to 3
     - North band, west half, two pairs
     - FN and N in each pair
   * - Stage-1 and stage-2 walk caches
     - North band, east half, one pair each
     - FN and N in each pair
   * - Leaf bitmap
     - South edge, west of the sweep engine
     - FN
   * - Stage-1 walk bitmap
     - South edge, east of the sweep engine
     - N

Tag compare and way select sit in the two leaf channels and just south of them, where the 512 read bits arrive.
The south band holds the request and response registers at the west edge, the miss queue and walk tracker in the
middle, and the walk port and its FIFOs at the east edge. The command unit and sweep engine sit in the south
middle between the two bitmaps, whose pin edges face them.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 56 10 18

   * - Side
     - Pins
     - Count
     - Layers
   * - West
     - ``xlt_req_*``, ``xlt_rsp_*``
     - 141
     - M4, M6
   * - East
     - ``walk_req_*``, ``walk_rsp_*``, ``clk_fab``, ``rst_fab_n``
     - 124
     - M4, M6
   * - South
     - ``cmd_*``, ``cpl_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``rst_core_n``
     - 122
     - M5
   * - Southwest corner
     - ``clk_core``, where the chip's clock spine ends
     - 1
     -

The west and east pins lie beside the south band, where the logic that they serve sits. Over those 85 um, M4 alone
offers about 1,700 tracks for at most 141 pins.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Layer
     - Shape
     - Use
   * - M1, M2
     - Rails
     - Along the cell rows.
   * - M5
     - Vertical straps
     - Denser over the macro columns and the logic. They reach the macros' M4 supply pins and carry current north and
       south beside M7. Not capped.
   * - M6
     - Horizontal straps
     - Tie M5 to M7. At most 30% of the tracks.
   * - M7
     - Vertical straps
     - Carry the supply in from the north and south edges. At most 30% of the tracks.

The block's only supply pins are the north and south ends of the M7 straps, where the chip's grid meets them.

A track of M6 or M7 counts as used by the grid where a supply shape, widened on each side by the layer's minimum
spacing, covers its centre line. An M7 strap of 0.544 um (the widest in the layer's width table) centred on a track
then covers 0.544 + 2 x 0.032 = 0.608 um, which holds 9 track centres at the 0.064 um pitch. A VDD and VSS pair
uses 18 tracks, so the 30% cap sets a pair pitch of at least 18 x 0.064 / 0.30 = 3.84 um, and the 259 um core holds
at most 67 pairs.

M7 alone cannot carry the drop budget at that density (estimate). Each rail carries about 70 mA (49 mW at 0.70 V),
which is about 1.04 mA a strap. A 0.544 um strap over the 173 um core height has about 127 ohm (0.40 ohm per square,
from the platform's layer RC). With the load spread evenly and both ends fed, the middle of the strap sits
I x R / 8 = 16.5 mV below its ends. Over a macro column the load is heavier, and much of it still enters from the
south end, which gives about 19.8 mV. The straps have 17 mV (see `Static IR drop`_), which the even load nearly
uses up and the macro column exceeds, so the M5 straps share the drop. The grid is sized from the first measured
power.

Clock tree
~~~~~~~~~~

The clock tree is built by the project's own script, not by the tree builder, because the builder put the
clock gates on a tree of their own and balanced them against the registers only on placement parasitics. In
r07 the gated branches then landed up to 150 ps after the register tree once routed, and the insertion reached
441.9 ps.

Every register hangs on a leaf driver placed at the centre of its group of registers within 32 um. A leaf driver
is a clock gate (ICGx5), cloned once for each group of at most 16 of its registers, or a leaf buffer (BUFx12f)
for at most 24 ungated registers, so a gate takes the place of the leaf level and no gated branch is deeper than
an ungated one. A gate is slower than a leaf buffer under the same load, and every leaf is delayed up to the
slowest, so gates get the smaller groups. Each
SRAM clock pin has a leaf buffer of its own beside it, so the macros sit at the same depth as the registers.
Above the leaves, levels of BUFx16f buffers each drive at most eight nodes of the level below from their centre,
with the group diameter doubling from 60 um at each level, and each buffer above the first level is moved 40% of
the way towards its driver so that a long branch is split between two drivers. A trunk of BUFx16f buffers about
80 um apart runs north from the southwest pin and then east, and its last buffer is the root of the levels.

The tree is balanced twice. On placement parasitics, each subtree whose latest sink lands early by whole stages
gets that many delay buffers (BUFx2, 21 ps each) in front of its top cell, and the leaves are then trimmed to
the same target. After global routing, the leaves are trimmed again on the routed estimate, with buffers added in
front of early leaf drivers and taken away in front of late ones, and the block is routed again before any
timing repair. The trunk and level nets carry a double-spacing rule through global routing. Detailed routing takes
the rule off, because track assignment crashed with it, so in the routed block they have default spacing. Clock
wires are estimated on M4 and M5, where r07's router put its trunk and distribution, and the leaf wires mostly run
on M2 and M3.

.. list-table:: ``clk_core`` insertion budget at SS, with the 5% late derate, and as measured on the routed block of r09
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the tree
     - Budget
     - r09, latest sink
     - r09, mean of 13,400 sinks
   * - Trunk, pin to the root's output (about 230 um of wire, three buffers)
     - 150 ps
     - 140.2 ps
     - 140.2 ps
   * - Distribution, three levels of buffers
     - 110 ps
     - 147.5 ps
     - 116.9 ps
   * - Balancing delay in front of the early subtrees
     - 30 ps
     - 0.0 ps
     - 30.2 ps
   * - Leaf driver (gate or leaf buffer) and leaf wire
     - 50 ps
     - 47.0 ps
     - 28.2 ps
   * - Insertion
     - 340 ps, against the 350 ps limit
     - 334.7 ps
     - 315.5 ps
   * - Skew over every flop and SRAM clock pin
     - 80 ps at most
     - 47.4 ps
     -

The measured columns come from ``make clock-levels`` on r09's final database with the slow SPEF of its views
(recorded in the r09 run record). The latest sink is a register of the response queue (``u_rsp_queue.entry_q[4][2]``): its distribution takes 37.5 ps more than the budget, and it needs no balancing buffer, so
the balancing part of the budget is what the earlier subtrees are delayed by to meet it. Trunk and distribution
were routed on M4 and M5, as the stage estimates them, with about a tenth of the distribution on M6.

The ``clk_fab`` tree is small and starts at the east pin.

Budgets
-------

Compare stage
~~~~~~~~~~~~~

The stage after the SRAM read is fed by 512 read bits from four macros, and it holds the tag compare, the size mask
and the way select. The table derives its room at SS. The SRAM delay comes from typical-only views, so the figures
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period
     - 1111
   * - Setup uncertainty
     - 35
   * - SRAM clock to ``rd_out``, 218 x 1.10 derate for typical-only views
     - 240
   * - Skew, setup and clock-path OCV
     - about 125
   * - Left for the path
     - about 710
   * - Left after the 5% late derate on the path, 710 / 1.05
     - about 675

About 300 ps of logic (a 64-bit compare, the size mask and a priority select over four ways) leaves about 375 ps
for the 60 to 85 um of ``rd_out`` wire. The priority select costs about one gate level more than a one-hot
select.

The RTL registers the other long paths before the first placement: the page match of the miss queue and walk
tracker (the incoming miss is registered first), the invalidation compare (broadcast register, field compares,
match register), the first-set search of the sweep (two stages), the VM and context table searches, and the bitmap
read-modify-write.

The field-compare stage of the invalidation compare was added after RTL freeze, with four smaller changes, because
the routed run r07 failed setup at SS on paths from the broadcast register to the walks' match registers and the
fill units' copies (worst -153.0 ps), and its electrical report showed 46 walk cache flops that held zero on one
tie net with 1,414 ps of slew. The Microarchitecture chapter lists the changes under Changes after RTL freeze and
gives the cycle-by-cycle argument that the ordering rules still hold. Synthesis of the changed RTL gives 71,458
cells and 14,238 flops after flattening, against 71,742 and 14,232 for the frozen RTL (r07), so the outline at RTL
freeze stands.

Ports
~~~~~

Every output is driven from a register, and the flops on port paths lie within 30 ps of the mean clock arrival.
The table gives the time that each port path has inside the block.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 16 22

   * - Ports
     - Side
     - Clock
     - External delay
     - Inside the block
   * - ``xlt_req_*``, ``xlt_rsp_*``
     - West
     - ``clk_core``
     - 445 ps
     - 1111 - 445 - 35 = 631 ps
   * - ``walk_req_*``, ``walk_rsp_*``
     - East
     - ``clk_fab``
     - 730 ps
     - 1333 - 730 - 35 = 568 ps
   * - ``cmd_*``, ``cpl_*``
     - South
     - ``clk_core``
     - 555 ps
     - 1111 - 555 - 35 = 521 ps
   * - Every port in ``shift``
     -
     - both at 10 ns
     - 4.0 ns (40%)
     - 5,965 ps
   * - Other ports in ``func``
     -
     - own clock
     - 40% of the period
     - 60% less 35 ps

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of 0.70 V, 21 mV on each rail at the typical corner, measured from the M7 strap ends.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Drop
   * - M7 and M5 straps together
     - 17 mV
   * - V6 down to the rails
     - 4 mV
   * - Total
     - 21 mV

Power
~~~~~

The macros count at least 2.5 mW for each 256x128 and 2.0 mW for each 64x256 at full rate, 24 mW in all. The logic
adds about 25 mW, so the block takes about 49 mW (estimate), which the first measured figure replaces. The kit's
Liberty already gives each macro a power of its own. Sign-off adds ``macro_mw`` on top of it, so the project
enters there only a shortfall against the figures above that the power report's instance list shows.

Cells
~~~~~

SLVT cells are at most 28% of the placed cells (fill, tap and decap aside). LVT is the base flavour and is not
limited.

The design is planned at about 50,000 cells. The locked limits set ``cells`` to 100,000, twice the estimate,
because synthesis settings alone move the count by half. The design must stay at or below 100,000 synthesised
cells. Note that the sign-off size check reads the limit with a margin of half, so it flags a count only above
150,000, and a count between the two is a miss that the check does not show.

Stack
~~~~~

Signals and supplies use M1 to M7. The GDS holds no shape on M8, M9, V7, V8 or V9. A set-up script, run at build
time from the installed kit, removes M8, M9 and the vias to them from the technology and RC data. It only removes,
so the kit's decks apply unchanged.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Measured by
   * - ``clk_core`` 1111 ps and ``clk_fab`` 1333 ps at SS with OCV, hold at SS and FF, in every mode
     - Sign-off timing checks, with extracted parasitics and 5% OCV
   * - Port budgets in the table above
     - Sign-off SDC and clock checks
   * - Hits at 900 M translations a second
     - Sign-off goal ``hit_mtps`` from the bench's ``hits_per_cycle``. At 1111 ps one hit a cycle gives
       900.09 M/s, so ``hits_per_cycle`` must be at least 0.9999.
   * - Hit latency at most 4 cycles
     - Sign-off goal from the bench's ``hit_latency_max``
   * - SLVT at most 28% of cells
     - Project script on the placed design
   * - ``clk_core`` insertion at most 350 ps, skew at most 80 ps
     - Project script on every clock-tree run, with the sign-off derates and the SRAM clock pins
   * - Static IR drop at most 3% per rail
     - Sign-off ir check, fed at the M7 strap ends
   * - Grid on at most 30% of M6 and M7 tracks
     - Project script on the routed design
   * - No shape on M8, M9 or their vias
     - Project script on the GDS
   * - Utilisation, keep-outs, pin sides, macro orientation, scan chains, routing layers
     - Project floorplan script in CI
   * - Scan shift through every chain
     - Project scan shift simulation
   * - No control output unknown after reset
     - Project four-state reset simulation
   * - At most 100,000 synthesised cells
     - Sign-off size check
