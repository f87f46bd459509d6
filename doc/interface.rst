IOTLB interface
===============

This chapter gives everything that can be seen at the ports of ``iotlb``: the handshakes, the translation that a
request receives, the page-table format that walks read, the command and completion packets, the faults, and what
each reset does. It is written so that you can verify the block from it without reading the RTL.

Ports
-----

Every handshake is valid/ready. A transfer happens on a rising edge of the port's clock on which both valid and
ready are high. Once valid is high it stays high, with its payload unchanged, until the transfer. Every output is
driven from a register.

Either clock may run slower than its period in the table, and the two may run at any ratio, because every signal
that crosses between them passes a two-flop synchroniser or a Gray-coded FIFO. Bounds in this chapter are counted
in cycles of the clock that they name.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Lookup, caches, command unit. 1111 ps (900 MHz) or slower.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``clk_fab``
     - in
     - 1
     -
     - Fabric side of the walk port. 1333 ps (750 MHz) or slower, asynchronous to ``clk_core``.
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - Fabric reset, active low.
   * - ``xlt_req_valid``, ``xlt_req_ready``
     - in, out
     - 1, 1
     - core
     - Translation request handshake.
   * - ``xlt_req_va``
     - in
     - 48
     - core
     - Virtual address. Bits 11:0 are ignored.
   * - ``xlt_req_vmid``, ``xlt_req_asid``
     - in
     - 16, 16
     - core
     - Virtual machine and address space of the request.
   * - ``xlt_req_tag``
     - in
     - 8
     - core
     - Opaque tag, returned with the response.
   * - ``xlt_rsp_valid``, ``xlt_rsp_ready``
     - out, in
     - 1, 1
     - core
     - Translation response handshake.
   * - ``xlt_rsp_tag``
     - out
     - 8
     - core
     - Tag of the request that this response answers.
   * - ``xlt_rsp_pa``
     - out
     - 36 (47:12)
     - core
     - Physical page. Zero when ``xlt_rsp_fault`` is not zero.
   * - ``xlt_rsp_perm``
     - out
     - 3
     - core
     - Bit 2 read, bit 1 write, bit 0 execute. Zero on a fault.
   * - ``xlt_rsp_fault``
     - out
     - 2
     - core
     - Fault code, see `Faults`_.
   * - ``walk_req_valid``, ``walk_req_ready``
     - out, in
     - 1, 1
     - fab
     - Table read request handshake.
   * - ``walk_req_addr``
     - out
     - 45 (47:3)
     - fab
     - Physical address of one 64-bit descriptor.
   * - ``walk_req_id``
     - out
     - 4
     - fab
     - Read identifier, the index of the walk that issued it.
   * - ``walk_rsp_valid``, ``walk_rsp_ready``
     - in, out
     - 1, 1
     - fab
     - Table read answer handshake.
   * - ``walk_rsp_data``
     - in
     - 64
     - fab
     - Descriptor read.
   * - ``walk_rsp_id``
     - in
     - 4
     - fab
     - Identifier of the read that this answers.
   * - ``walk_rsp_err``
     - in
     - 1
     - fab
     - The read failed. ``walk_rsp_data`` is then ignored.
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - core
     - Command beat handshake.
   * - ``cmd_data``
     - in
     - 64
     - core
     - Command beat, see `Command packets`_.
   * - ``cmd_last``
     - in
     - 1
     - core
     - Last beat of a packet.
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - core
     - Completion handshake.
   * - ``cpl_data``
     - out
     - 32
     - core
     - Completion, see `Completions`_.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode. Both must be low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - Scan chains 0 to 7 on ``clk_core``, chain 8 on ``clk_fab``.

Translation
-----------

A request names a virtual address (VA), a VMID and an ASID. The block answers it with the physical page (PA) that
the two-stage translation gives, the permissions of both stages ANDed, and a fault code. Every accepted request
gets exactly one response. Responses can leave out of request order, because a hit overtakes an older miss, so
the cluster must keep tags unique among its outstanding requests.

Stage 1 translates the VA to an intermediate physical address (IPA) with the tables of the request's context
(VMID, ASID). Stage 2 translates every IPA, the final one and the address of each stage-1 table, to a PA with the
tables of the request's VM (VMID). Both stages use a 4 KiB granule, four levels and 48-bit input addresses.

.. list-table:: Table index bits
   :header-rows: 1

   * - Level
     - Index bits of the input address
     - Leaf allowed
     - Leaf size
   * - 0
     - 47:39
     - no
     -
   * - 1
     - 38:30
     - yes (block)
     - 1 GiB
   * - 2
     - 29:21
     - yes (block)
     - 2 MiB
   * - 3
     - 20:12
     - yes (page)
     - 4 KiB

A level's descriptor lies at the table's base plus eight times the index. The stage-1 root table is an IPA, taken
from the context table; the stage-2 root table is a PA, taken from the VM table (see `Command packets`_).

Descriptor format
~~~~~~~~~~~~~~~~~

Both stages use the same 64-bit descriptor. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - valid
     - 0 makes the descriptor invalid, which is a translation fault of its stage.
   * - 1
     - table
     - At levels 0 to 2, 1 for a table and 0 for a block. At level 3 it must be 1 (page).
   * - 2
     - X
     - Execute permission (leaf only).
   * - 3
     - W
     - Write permission (leaf only).
   * - 4
     - R
     - Read permission (leaf only).
   * - 5
     - G
     - Global (stage-1 leaf only). A global entry matches every ASID of its VMID.
   * - 47:12
     - address
     - Next table's base, or the output page. A block's address bits below its size are taken as zero.

A descriptor is a translation fault of its stage when its valid bit is 0, when it is a block at level 0, or when
its table bit is 0 at level 3. A leaf with no permission bit set is a valid translation with ``xlt_rsp_perm`` zero.

The result of a translation is built as follows. The final IPA is the stage-1 leaf's address with the VA bits
below the stage-1 leaf size. The PA is the stage-2 leaf's address with the IPA bits below the stage-2 leaf size.
``xlt_rsp_pa`` is PA[47:12]. ``xlt_rsp_perm`` is the bitwise AND of the stage-1 leaf's {R, W, X} and the stage-2
leaf's {R, W, X}. Table descriptors carry no permission.

Walk order
~~~~~~~~~~

A nested walk reads, for each stage-1 level from 0 down to the leaf, the stage-2 translation of the table
descriptor's IPA and then the stage-1 descriptor, and finally the stage-2 translation of the final IPA. The first
fault in this order ends the walk and is the one reported. Caches inside the block (the leaf cache, the stage-1
walk cache and the stage-2 walk cache) can remove any of these reads. Only the reads are visible, never their
number: a read that a cached entry makes unnecessary may or may not be issued.

Faults
~~~~~~

.. list-table::
   :header-rows: 1

   * - ``xlt_rsp_fault``
     - Name
     - Cause
   * - 0
     - none
     - Translation found. ``xlt_rsp_pa`` and ``xlt_rsp_perm`` are valid.
   * - 1
     - stage 1
     - A stage-1 descriptor is a translation fault.
   * - 2
     - stage 2
     - A stage-2 descriptor is a translation fault, while translating any IPA.
   * - 3
     - configuration or bus
     - The request's VMID has no valid VM table entry, its (VMID, ASID) has no valid context table entry, or a
       read of the walk was answered with ``walk_rsp_err``.

A faulting translation is never cached, so a later request to the same page walks again. The VM and context tables
are consulted when a miss starts its walk, so a request that hits a cached entry is answered even when its VM or
context entry has since been cleared. Remove such entries with an invalidation.

Lookup timing and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request accepted on edge k that hits in the leaf cache drives ``xlt_rsp_valid`` from edge k+3, so the cluster
samples the response on edge k+4 when ``xlt_rsp_ready`` is high. The latency of an uncontended hit is therefore 4
cycles, measured from the accepting edge to the sampling edge. Hits run at one per cycle for as long as
``xlt_rsp_ready`` stays high and no fill or sweep needs the leaf cache.

``xlt_req_ready`` is a register. It is high only when the miss queue and the response queue can take every request
already in the pipeline plus one more. It therefore falls when ``xlt_rsp_ready`` is held low long enough to fill the
response queue, and when the miss queue (16 entries) is nearly full.

A fill needs two leaf cache cycles (read, then write), and so does a swept set that holds a matching entry. A
swept set with no match needs only the read. Each of these accesses that has waited 8 cycles under an unbroken hit
stream holds ``xlt_req_ready`` low for one cycle, so fills and sweeps never starve.

A walk answers after its leaf fill has been written (at once when it ends in a fault), and only then competes for
the response port. An answer that has waited 16 cycles for a free slot likewise holds ``xlt_req_ready`` low for one
cycle, and the slot that this frees reaches the answer 5 cycles later. Under an unbroken hit stream, with
``xlt_rsp_ready`` high and no sweep running, a walk's response is therefore transferred at most 63 ``clk_core``
cycles after the fabric's answer to its last read when no other walk fills, and 27 cycles later for each other
walk whose probe or fill goes first, so at most 198 cycles with all six walks answering together. The 63 cycles
are those of a walk whose last read is its stage-1 leaf: it then probes the stage-2 walk cache for its final IPA
before its leaf fill. A walk whose last read is a stage-2 descriptor needs 5 cycles less. The worst case
measured (Verification, Results, ``sweep_cost``) is 63 cycles for a lone walk and 197 with six at once.

Misses
~~~~~~

A request that misses joins the miss queue. Misses to the same (VMID, ASID, VA 4 KiB page) share one walk: at most
one walk is in flight for a page, and it answers every request attached to it from its own result. The block runs
up to ``WALKS`` walks at once (the configured value is given in the specification's Sizes section). A walk's
result, if it is not a fault, is filled into the leaf cache (and its intermediate results into the walk caches), and
the fill reads the set first and writes only if the translation is absent, so two ways never hold the same
translation.

Two ways can still match one request when the guest's own tables give one VA both a global and a non-global
mapping in different address spaces. The way select then takes the lowest matching way, so a response always comes
from exactly one cached entry and never mixes two.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A hit and a fill of the same set in one cycle
     - The order is free. A lookup that reads the set before the fill's write misses and is handled as a miss. It
       attaches to no walk once the walk has answered, so it may start a second walk, whose fill then finds the
       translation present and writes nothing.
   * - A miss to a page that a walk is resolving
     - Attached to that walk. It gets the walk's answer, a fault included. This holds also when the walk started
       before a table change that no invalidation has yet covered.
   * - A fill and a sweep of the same set
     - A sweep never clears a set's bitmap bit or block flag while a fill to that set is pending, so a later
       invalidation still visits it. Whether the fill lands before or after the sweep is free.
   * - An invalidation and a walk in flight
     - A walk that has used, or may still use, an address that the invalidation covers is aborted: its fill is
       dropped and it restarts from the stage-1 root. Its requests are answered by the restarted walk.
   * - A sync and anything
     - See `Synchronisation`_.
   * - Back-pressure on ``xlt_rsp_ready``
     - Responses wait in order of readiness; ``xlt_req_ready`` falls before any is lost.
   * - Back-pressure on ``walk_req_ready``
     - Reads wait. Hits go on.
   * - Back-pressure on ``cpl_ready``
     - Completions wait. ``cmd_ready`` is low for one cycle after every beat, and from the last beat of a packet
       until the packet has executed and any completion that it sends has been transferred.

Command packets
---------------

Configuration, invalidation and sync arrive as packets of one or two 64-bit beats on ``cmd_*``. ``cmd_last`` is
high on the last beat of each packet. The opcode is in bits 63:56 of the first beat. Bits not listed must be zero
and are ignored. Packets are executed in order.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Beats
     - First beat
     - Second beat
   * - 0x01
     - VM_SET
     - 2
     - 51:48 entry (0 to 15), 32 valid, 15:0 VMID
     - 47:12 stage-2 root table PA
   * - 0x02
     - CTX_SET
     - 2
     - 52:48 entry (0 to 31), 32 valid, 31:16 ASID, 15:0 VMID
     - 47:12 stage-1 root table IPA
   * - 0x10
     - INV_S1
     - 2
     - 34 all VAs, 33 all ASIDs, 31:16 ASID, 15:0 VMID
     - 47:12 VA page
   * - 0x11
     - INV_S2
     - 2
     - 15:0 VMID
     - 47:12 IPA page
   * - 0x12
     - INV_S2_VM
     - 1
     - 15:0 VMID
     -
   * - 0x20
     - SYNC
     - 1
     - 23:0 token
     -

VM and context tables
~~~~~~~~~~~~~~~~~~~~~

The VM table has 16 entries of (valid, VMID, stage-2 root PA). The context table has 32 entries of (valid, VMID,
ASID, stage-1 root IPA). VM_SET and CTX_SET write one entry whole. A walk looks its VMID and (VMID, ASID) up when it
starts. If two valid entries hold the same key, the lower entry number is used. Writing a table entry does not
change cached translations, and a walk in flight can use the old or the new root. Software that changes a VM's
stage-2 root, or gives a VMID to another VM, must follow the change with INV_S2_VM for that VMID and a SYNC before
it relies on the new tables. The same holds for a context's stage-1 root with INV_S1 (all VAs) of that ASID. This
includes the first VM_SET of a VMID, and the first CTX_SET of a context, after reset. A request accepted before
then can start a walk that finds no entry, and a later request to the same page attaches to that walk and gets its
fault 3.

Invalidations
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Packet
     - Removes
   * - INV_S1, one ASID, one VA
     - Every cached translation and stage-1 walk entry of the VMID that translates the VA page and belongs to the
       ASID or is global. A block entry is removed by any VA inside it.
   * - INV_S1, one ASID, all VAs
     - Every non-global cached translation and stage-1 walk entry of the (VMID, ASID).
   * - INV_S1, all ASIDs, one VA
     - Every cached translation and stage-1 walk entry of the VMID that translates the VA page.
   * - INV_S1, all ASIDs, all VAs
     - Every cached translation and stage-1 walk entry of the VMID.
   * - INV_S2
     - Every stage-2 walk entry of the VMID whose mapping holds the IPA page, every cached translation whose final
       IPA lies in a stage-2 mapping that holds the IPA page, and every stage-1 walk entry read from such a mapping.
   * - INV_S2_VM
     - Every entry of the VMID in all three caches.

A cached translation that an INV_S1 does not cover stays cached. INV_S2 and INV_S2_VM match cached translations
by a 16-bit signature of the VMID and IPA, so they can also remove translations of other pages whose signature is
the same. Such an extra removal costs only a walk.

Note that INV_S2 does not remove cached translations whose stage-1 *tables* lie in the invalidated IPA page, only
those whose final IPA does. Software that moves a stage-1 table in stage 2 must also send INV_S1 for the affected
VAs (or all VAs).

An invalidation also aborts every walk in flight that has used, or can still use, a translation that it removes.
A walk whose leaf size is not yet known is compared at 1 GiB alignment, so an invalidation anywhere in the 1 GiB
region of a walk's address aborts it. An unnecessary abort costs only time. A walk that an invalidation covers
cannot finish before that invalidation's sweep has ended, so invalidations of one VMID or ASID sent back to back
hold its misses until the last of their sweeps ends.

Synchronisation
~~~~~~~~~~~~~~~

SYNC completes with one completion beat carrying its token. When that beat is transferred on ``cpl_*``, every
invalidation sent before the SYNC has taken full effect: its entries are gone from every cache, every walk that it
aborted has restarted, and every response that could carry a translation that it removed has already left the
block. From that edge on, no response carries a translation removed by those invalidations. Packets behind a SYNC
are not accepted until its completion beat has been transferred. A SYNC that follows no invalidation still waits
for the invalidations in progress. Under an unbroken stream of hits, with ``xlt_rsp_ready`` and ``cpl_ready`` high
and the fabric answering, a SYNC completes within 13,000 ``clk_core`` cycles of its acceptance. The
Specification's Command unit and sweep engine section derives the bound.

Completions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cpl_data`` bits
     - SYNC done
     - Packet error
   * - 31:28
     - 0x1
     - 0xE
   * - 27:24
     - 0
     - Error code: 1 unknown opcode, 2 wrong length
   * - 23:0
     - Token
     - 23:8 zero, 7:0 the packet's opcode

A packet with an unknown opcode, or whose ``cmd_last`` does not fall on its last beat, is malformed. Every beat up
to and including the next one with ``cmd_last`` high is discarded, nothing is executed, and one error completion is
sent in packet order. A packet that ends early (``cmd_last`` on the first beat of a two-beat packet) and one that
runs long (no ``cmd_last`` on its second beat) are both length errors.

Resets
------

``rst_core_n`` and ``rst_fab_n`` are asynchronous to the clocks and active low. Inside, each is synchronised to its
own clock, so the logic enters and leaves reset on clock edges. Both clocks must run while either reset is low. No
port accepts a transfer while the logic behind it is in reset: each port's ready or valid register falls one cycle
before its logic enters reset and rises no earlier than one cycle after the logic leaves it. Requests accepted
before a reset takes effect are not answered.

Counting from the first rising edge of a domain's clock that samples its reset pin low, a port of that domain can
still take a transfer on the first three edges and takes none after that. The logic behind it is in reset from the
fourth edge. On release, counting from the first edge that samples the pin high, the logic leaves reset on the
fourth edge and the port's ready or valid register can rise from the fifth. A pin that changes within 55 ps of
the clock edge at the synchroniser's first stage can be sampled one edge later. That is the setup plus hold time
of its flop (SDFHx1_ASAP7_75t_L) at the slow corner for slews up to 80 ps, from the cell library's tables, and
38 ps at the typical and 31 ps at the fast corner.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_core_n`` alone
     - 16 cycles of ``clk_fab`` (and of ``clk_core``)
     - Returns the core to its power-on state, so a given sequence of requests then gives the same hits and
       misses as after power-on. Clears the caches and their replacement state, the VM and context tables, the miss queue, walks, the command unit and the response
       queue. ``xlt_req_ready``, ``cmd_ready``, ``xlt_rsp_valid`` and ``cpl_valid`` are low during reset and while
       the caches are cleared afterwards (at most 400 ``clk_core`` cycles). The fabric side drops the answers of
       reads still outstanding and issues no new read until none is outstanding. A read that is already offered on
       ``walk_req_*`` when the reset arrives stays offered until the fabric takes it, and its answer is dropped.
   * - ``rst_fab_n`` alone
     - 16 cycles of ``clk_fab`` (and of ``clk_core``)
     - Cancels every outstanding read. ``walk_req_valid`` and ``walk_rsp_ready`` are low during reset. Walks
       waiting on a read issue it again once the fabric side has left reset. Hits, commands and the caches are not
       affected.
   * - Both together
     - 16 cycles of ``clk_fab`` (and of ``clk_core``)
     - Everything above.

The minimum covers the two-flop synchroniser into each domain and the round trip of the walk port's reset
handshake between the domains, with margin. Either reset may be asserted at any time, also in the middle of a
transfer between the clocks.

The fabric must give no answer to a read that it accepted before ``rst_fab_n`` was released. This includes reads
accepted in the cycles between the fall of ``rst_fab_n`` and its effect inside the block, and while it is low.
The block issues at most one read at a time for each ``walk_req_id``, so an identifier is never reused while its
read is outstanding.

In ``test_mode`` the reset synchronisers pass the reset pins straight through, so that a tester controls reset
directly.
