Verification
============

The block is verified by one self-checking testbench, ``iotlb_tb`` (``tb/iotlb_tb.sv``). It was written from the
IOTLB interface specification, with a reference model of the translation function in ``tb/iotlb_model_pkg.sv``.
Its only view of the design is the ports of ``iotlb``, which stands once as ``dut`` with its default parameters.
Verilator builds it with ``--binary --timing``. Each run is one plusargs entry of ``design.json``, and
``+period_ns`` sets the ``clk_core`` period. An entry can name several tests separated by commas
(``+test=miss,walk_cache_ways``). They run one after the other, each from its own power-on reset with a new
reference model and default settings, and each can also be run alone. ``clk_fab`` runs at 1.2 times that period (1.111 ns and 1.333 ns at
the default), from an unrelated phase. A run passes when its last line is ``BENCH PASS``.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - What it does
   * - Reference model
     - Holds the fabric memory image and the VM and context tables. It decodes descriptors and walks both stages
       in the specified order (stage 2 of each stage-1 table IPA, then the stage-1 descriptor, then stage 2 of the
       final IPA). It reports the first fault, and handles 4 KiB, 2 MiB and 1 GiB leaves, ANDed permissions, the
       lowest-entry rule for duplicate keys and bus errors on marked addresses. It also keeps the allowed answers
       of every tracked page (see below).
   * - Table builder
     - Lays out guest and host tables in the memory image, maps stage-1 table pages through stage 2, and gives the
       address of any descriptor so that a test can change it, fail it or hold its read.
   * - Fabric memory model
     - Answers ``walk_req`` reads on ``clk_fab`` after a random delay, in random order across IDs. The data is
       taken when the read is accepted. It answers with ``walk_rsp_err`` for marked addresses, and holds the
       answer to an address until a test releases it. A read issued with an ID whose read is still outstanding
       is a failure. While ``rst_fab_n`` is low the model drops every read that it holds, withdraws
       ``walk_rsp_valid`` at once, and drops reads that it accepts, so no read accepted before the release is
       ever answered.
   * - Request driver and scoreboard
     - Presents requests with tags unique among those outstanding. Each response must carry an outstanding tag
       and must be one of the allowed answers of its page. Once its request is answered the tag is free again.
       A fault must come with zero ``xlt_rsp_pa`` and ``xlt_rsp_perm``.
   * - Command driver and completion checker
     - Sends VM_SET, CTX_SET, every INV_S1 form, INV_S2, INV_S2_VM, SYNC and malformed packets, with optional
       gaps between beats. Completions must arrive in packet order with the expected data. No beat may be
       accepted after a SYNC until its completion. No beat may be accepted once a completion has waited two
       cycles on ``cpl_ready``.
   * - Back-pressure
     - Random low cycles and long stalls (up to 600 cycles) on ``xlt_rsp_ready``, ``walk_req_ready`` and
       ``cpl_ready``.
   * - Port rules
     - ``xlt_rsp``, ``cpl`` and ``walk_req`` must hold valid and payload until the transfer. No port may
       transfer from the fourth edge of its clock after its reset pin falls until the third edge after the pin
       rises. A transfer on the third edge after the fall is printed as a note.
   * - Watchdog
     - Each test has a cycle limit, and every wait has its own limit, so a hung design ends in ``BENCH FAIL``.

Every accepted request is recorded with its accepting edge. The bench samples responses on rising edges, so the
latency of a hit is the number of ``clk_core`` edges from acceptance to the edge on which the response is
transferred.

How stale translations are judged
---------------------------------

The model keeps, for each tracked (VMID, ASID, VA page), the set of stage-1 results that are still allowed. For
each tracked (VMID, IPA page) it keeps the allowed stage-2 results. A response is correct when it equals the
composition of an allowed stage-1 result with an allowed stage-2 result of its final IPA. Global stage-1 results
of other ASIDs of the same VMID are allowed too, because a global entry matches every ASID.

When the bench changes a descriptor or a VM or context entry, the model recomputes every tracked page, marks the
new results as current and keeps the old ones as allowed. An invalidation marks the superseded results that it
removes. A SYNC completion drops every result marked by an invalidation sent before that SYNC. A response that
leaves on the same edge as the completion is still judged against the old set. From the next edge on, a response
that equals only a dropped result fails as a translation removed by a completed SYNC. A core reset drops
everything and empties the model's VM and context tables.

The model decides which superseded results an invalidation removes as follows:

- INV_S1 removes stage-1 results of its VMID whose leaf (page or block) contains the VA, or every VA for the
  all-VAs forms. It removes results of its ASID, and global results only through the all-ASIDs forms or the
  ASID that produced them. The one-ASID all-VAs form leaves global results alone.
- INV_S2 removes stage-2 results of its VMID whose mapping, at the size that the result was built with,
  contains the IPA page.
- INV_S2_VM removes every result of its VMID.
- A faulting result counts as a 4 KiB page.

These rules are never stricter than the specification. Where it leaves the outcome open, the bench allows both.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - Warms 384 pages (4 KiB, 2 MiB and 1 GiB leaves in three contexts, at most three a set), checks that a second
       pass reads nothing, then offers a request on every cycle for 2,500 cycles with ``xlt_rsp_ready`` high. It
       prints ``FIGURE hits_per_cycle`` and ``FIGURE hit_latency_max`` over that window. Then it runs 3,000 cycles of
       mixed hits and misses with invalidations and SYNCs, and prints ``FIGURE cycles``.
   * - ``+test=miss``
     - Every pair of stage-1 and stage-2 leaf sizes, with a first walk from an empty region and then neighbouring
       pages that meet the walk caches. R6: eight walks are held on their leaf reads, then 8 misses go to one new
       page, which must be read exactly once. The same check runs with walks free. ``case_start_entry``: with 0 to
       12 misses waiting and up to three walks held on their stage-1 leaf reads, one miss goes to a new page so
       that it lands in each queue entry in turn, and that page's leaf descriptor must be read exactly once.
       Stage-1 and stage-2 faults
       must be walked again, and once the descriptor is valid the page must translate without an invalidation.
   * - ``+test=inv_s1``
     - Each INV_S1 form after changes to non-global and global pages in two ASIDs. R2: a walk held on its read at
       each stage-1 level while that level's descriptor is changed and INV_S1 and SYNC are sent. R4: 2 MiB and
       1 GiB stage-1 blocks filled through several sets and invalidated by base and by inner VA.
       ``case_s1_block_s2_pages``. ``case_inv_keeps_set``: two pages fill an empty leaf set, INV_S1 of one page
       and a SYNC follow, and the other page must still hit with the 4-cycle latency. ``case_walk_cache_levels``:
       in VA region 0, a walk at VA 0x1000, INV_S1 of VA 0x8000_3000 (which removes the level-0 walk entry only),
       then walks of VA 0x6000 and 0x8000_3000, which must translate correctly.
   * - ``+test=inv_s2``
     - R5: 4 KiB, 2 MiB and 1 GiB stage-2 mappings changed and invalidated by base and inner IPA, then again with
       24 pages of each mapping filled at once, so that every walk fills entries. ``case_ipa_bits``: INV_S2 of
       4 KiB, 2 MiB and 1 GiB mappings at 24 IPAs, with each of bits 45:12 set in one IPA and clear in another.
       ``case_vmid_reuse``: a VMID moved to another VM's tables, then INV_S2_VM and SYNC. R9: INV_S2 sent 0 to
       19 cycles after the answer to a walk's last read, while the walk uses a stale cached stage-2 block.
       ``case_unknown_size``: the walk for IPA 0x5000 is held on its stage-2 level-1 or level-2 read while the 2 MiB
       block at IPA 0 changes and IPA 0 is invalidated and synced. ``case_walk_records``: after a core reset, 0 to
       10 rounds in which every walk context runs one full walk, then one walk held on its stage-2 leaf read (see
       below). ``case_table_move``: a page's level-3 stage-1 table sits at a table IPA that sets one of six bits
       of the bucket's IPA fold, the walk is held on its read of the level-3 descriptor, and the table IPA is
       mapped to a new table page with another leaf before INV_S2 of that IPA and a SYNC. The answer must come
       through the new table. Six cases run on walk 0, and five behind 1 to 5 other held walks.
   * - ``+test=sync_race``
     - R1: INV_S2 of a 2 MiB mapping, INV_S1 of all VAs and INV_S2_VM, each followed by a SYNC, under a request on
       every cycle that hits. The SYNC must complete within 13,000 cycles. A miss under the same stream must be
       answered. ``case_answer_hold``: three requests to one new page under the hit stream, each answered within
       150 cycles of the walk's last fabric answer. ``case_sync_rsp_ready_low``: a SYNC with no response queued,
       with ``xlt_rsp_ready`` dropped 0 to 15 cycles after its acceptance, must complete within 1,000 cycles while
       ``xlt_rsp_ready`` stays low. R3: INV_S2 sent from 6 cycles before to 17 cycles after a walk's last answer.
       ``case_answer_withdrawn``: with ``xlt_rsp_ready`` low, hits and one walk answer fill the response queue so
       that a second walk's answer waits, then that page changes and INV_S1 and a SYNC follow. Responses are let
       out one at a time until the SYNC completes, and none may carry the removed translation.
       ``case_fill_pending_sweep``: pages X and Y in one 2 MiB IPA region (so one bucket) and one leaf set. X's
       walk is held on its last read, and INV_S2 of Y is sent from 6 cycles before the release of that read to
       20 cycles after it, so that some invalidations arrive before the walk's last answer. The 27 offsets run
       under hit streams of 0, 50, 80, 95 and 100% density, which delay X's fill by 0 to 27 cycles. Then
       X changes and INV_S2 of X and a SYNC must remove it. Last come 16 random table changes with INV and
       SYNC under walk traffic.
   * - ``+test=backpressure``
     - Random traffic, table changes and commands with 40 to 60% ready probability and stalls of 100 to 600
       cycles on all three ready inputs. Then every page is checked after INV_S2_VM and SYNC.
   * - ``+test=errors``
     - ``walk_rsp_err`` on each stage-1 level, on each stage-2 level of the final IPA and on the stage-2 walk of a
       stage-1 table. Invalid descriptors at each level of each stage, level-0 blocks, level-3 non-pages and an
       unmapped final IPA. Unconfigured VMID and context. A context cleared while cached, then INV_S1 and SYNC.
       Duplicate VM and context entries. Malformed packets (unknown opcode, opcode zero, short, long), which must
       execute nothing. ``case_two_way_match``.
   * - ``+test=rst_core``
     - ``case_reset_replacement``: after each of two core resets, five pages are filled into every leaf set, one
       set position at a time, and the first page is asked again. Whether it hits must be the same in every set
       after both resets. Then ``rst_core_n`` alone for 16 ``clk_fab`` cycles at six phases in mid-traffic, three of them with fabric
       answers delayed 250 to 700 ``clk_fab`` cycles across the reset (R8). R7: the reset is asserted 0 to
       3.3 ns after a walk answer. Ports must be ready within 410 cycles. A request and a VM_SET wait on the ports
       during reset and must be taken in the first cycle that ``xlt_req_ready`` is high. Tags outstanding at the
       reset are quarantined for 4,000 cycles, so any answer to them fails.
   * - ``+test=rst_fab``
     - ``rst_fab_n`` alone at the minimum length at four phases, with a hit stream that must keep answering
       during the reset. R7: 12 offsets after a walk answer and 12 after a request is accepted.
       ``case_read_during_fab_reset``: a read waiting on ``walk_req_ready`` is taken while the reset is being
       synchronised and is never answered, and walks must resume.
   * - ``+test=rst_both``
     - Both resets at the minimum length from states reached by random traffic and table changes, with
       ``rst_fab_n`` 0 to 2 ns after ``rst_core_n``. The first request and command after the reset are checked as
       in ``rst_core``.
   * - ``+test=random +seed=1``, ``+seed=2``
     - Four contexts over two VMs with 4 KiB, global and 2 MiB pages, bus errors on one leaf of each stage,
       random table changes, invalidations (some never sent), SYNCs, malformed packets and moderate
       back-pressure. It ends with every page checked after INV_S2_VM and SYNC.
   * - ``+test=table_race`` (after ``errors``)
     - ``case_table_write_race``: context entries 0 and 1 hold (V, a) and (V, b), whose tables map the same VAs
       to other IPAs, and VM entries 0 and 1 hold V and W, whose stage 2 maps V's table IPAs to the same pages
       and the final IPAs elsewhere. INV_S1 of (V, a) for all VAs sweeps every set, INV_S2_VM of W waits behind
       it, and misses of (V, a) match the sweep and wait for its end. A table write queued behind
       INV_S2_VM of W then executes within a few cycles of their restarted table lookups. The writes are: entry
       0 given to (V, b), entry 0 cleared with b's root, VM entry 0 given to W, VM entry 0 cleared with W's
       root, and the two VM entries or the two context entries swapped. Each runs with four and with six misses,
       with command beats back to back and with random gaps between them, 24 rounds in all, and ends with the
       invalidations that the change needs and a SYNC. No answer may come through the root of another key.
   * - ``+test=walk_release`` (after ``sync_race``)
     - ``case_release_after_fault``: with the tables empty, VM_SET, CTX_SET, INV_S2_VM and SYNC, and a
       request 4 cycles before to 19 cycles after them, twice over, so that some walks end in fault 3 as the
       invalidation meets them. ``case_release_after_last_read``: a walk that reads every descriptor of a fresh
       512 GiB region, with INV_S2 of its final IPA 0 to 31 cycles after the answer to its last read, three
       times over. In both, no read may be issued from the response until 300 cycles after the SYNC.
   * - ``+test=walk_cache_ways`` (after ``miss``)
     - From a core reset, two level-2 entries in each of six stage-1 walk cache sets and two final IPAs in
       each of six stage-2 walk cache sets, filled one walk at a time. A walk of a neighbouring page must then
       find each entry cached, so its level-2 descriptor or its stage-2 leaf is not read again.
   * - ``+test=leaf_tags`` (after ``walk_cache_ways``)
     - ``case_leaf_tag_bits``: for each tag bit VA[47:20], two 4 KiB pages of one leaf set that differ only in that
       bit. The first is filled behind 0 to 3 other pages, so that it lands in each way of an empty set in turn.
       Then the second page is asked for, and both again, and each must get its own translation. The case runs
       once with the bit clear in the first page (tags otherwise zero) and once with it set (tags otherwise all
       ones), over 224 sets.

``case_walk_records`` checks that a walk context which has run many walks still has every walk it runs aborted
by an INV_S2 that covers the walk's final IPA. Each round asks for ``WALKS`` (6) pages at once and holds their
stage-2 leaf reads until all six are read, so every walk context takes exactly one walk of the round. Every page
lies in its own 512 GiB region, so no stage-1 walk entry shortens a walk. No invalidation is sent during the
rounds. The last walk reads a 4 KiB page, 2 MiB block or 1 GiB block at stage 2, and its leaf read is held. The
bench then changes that leaf, sends INV_S2 of the final IPA and a SYNC, and releases the read with the old
descriptor once the SYNC has completed, or after 600 cycles if it has not (an aborted walk cannot restart until
its read is answered, so the SYNC may wait for the release). The response to the held request and a second
request after the SYNC must both carry the new PA. The case runs for every round count from 0 to 10 and each of
the three leaf sizes, 33 times in all, with fabric answers after 1 to 3 ``clk_fab`` cycles to keep the run short.

Every review case and named case prints a ``CASE`` line with ``ok`` or ``FAILED``. Progress lines come every 5,000
cycles. For the fabric side, ``+trace_walk`` prints every read, every answer and every reset edge.

Results
-------

These results come from ``signoff run signoff/iotlb.toml --only lock,design,bench``, run on the design files
that ``design.json`` names, with ``WALKS`` at 6 (as the R6 case reports) and with the walk context clearing its IPA
records when a walk starts. On commit 034f07b (the RTL of 25f81c7 and the bench of this chapter), lock, design
and bench passed, with every run passing. The wall times below are from that run, on a machine shared with a
flow run. The bench of 544185b, without ``leaf_tags``, passed the same way, and the bench of d2f2cfc took 8.4 s
for the twelve runs together on an idle share of the machine. The runs that race invalidations
against walks or resets (``inv_s2``, ``sync_race``, ``random``, ``rst_core``, ``rst_fab``, ``rst_both``) also
passed with seeds 3 to 7 on an earlier version of the bench and the design. On the design at commit 3a1aca4, the previous version of the bench passed ``inv_s1``,
``inv_s2``, ``sync_race`` and ``rst_core`` with seeds 3 to 7, and the current ``sync_race`` passed with ``+seed=2``
and ``+seed=3``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time (s)
   * - ``test=workload``
     - pass
     - 0.29
   * - ``test=miss,walk_cache_ways,leaf_tags``
     - pass
     - 0.66
   * - ``test=inv_s1``
     - pass
     - 0.31
   * - ``test=inv_s2``
     - pass
     - 1.93
   * - ``test=sync_race,walk_release``
     - pass
     - 4.06
   * - ``test=backpressure``
     - pass
     - 0.38
   * - ``test=errors,table_race``
     - pass
     - 2.44
   * - ``test=rst_core``
     - pass
     - 1.50
   * - ``test=rst_fab``
     - pass
     - 0.87
   * - ``test=rst_both``
     - pass
     - 0.67
   * - ``test=random,seed=1``
     - pass
     - 0.68
   * - ``test=random,seed=2``
     - pass
     - 0.53

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``hits_per_cycle``
     - 1.0000
     - 1.0 (900 M translations/s at 1.111 ns)
   * - ``hit_latency_max``
     - 4
     - 4
   * - ``cycles`` (workload)
     - 24,514
     -

Under the R1 hit stream, the SYNC after INV_S2 of a 2 MiB mapping completed 2,368 cycles after acceptance. The
SYNCs after INV_S1 of every VA and after INV_S2_VM each took 4,591 cycles, against the bound of 13,000.
``case_two_way_match`` answered ASID 1 from its own non-global entry. The reset runs still print notes for
transfers on the third edge after a reset pin falls (three in ``rst_core``, three in ``rst_fab``, eight in
``rst_both``). ``case_answer_hold`` answered its merged misses at most 100 cycles after the walk's last fabric
answer, and ``case_reset_replacement`` found the first page replaced in all 256 sets
after both resets.

``signoff run signoff/iotlb.toml --only mutants`` on the bench with ``case_start_entry``, ``case_table_move``
and ``case_answer_withdrawn`` caught 28 of 30 mutants over all modules (bar 26) and 19 of 20 in control logic
(bar 14), on the RTL of commit dc2a28c. Those three cases were written for survivors of the run before, each of
which was applied by hand to a copy of the RTL and fails its run there: bit 3 of the miss queue's start mask
stuck at 0 (``miss``), bit 5 of the bucket hash stuck at 0 in walk 0's record (``inv_s2``), and the miss
queue's ``answer_load`` and ``answer_blocked`` stuck at 0 (``sync_race``).

The same run on the RTL of 25f81c7 and the bench of commit fd1e5d9 caught 27 of 30 over all modules and 18 of 20
in control logic, and left five survivors. ``case_leaf_tag_bits`` (``leaf_tags``) was written for one of them,
bit 45 of the ``wdata`` pins of leaf way 0 stuck at 1. That row bit holds VA[29], the top bit of the level-2
index, so a 4 KiB or 2 MiB page with VA[29] clear that is filled into way 0 is stored with the tag of its
neighbour that has VA[29] set, and a request to that neighbour in the same set hits the wrong entry. With the
mutant switched on (``+signoff_mutant=17`` on the mutated bench), the run ``test=miss,walk_cache_ways,leaf_tags``
ends in ``BENCH FAIL 3 errors``, two in the order with the bit clear first and one with it set first, where the
neighbour evicts way 0 of a full set. The first failure is shown below. The same bench without a mutant passes
that run.

.. code-block:: text

   BENCH FAIL wrong translation: vmid 0a11 asid 0001 va 000020009000 tag 5d accepted at 39887 got pa
   f555dde12000 perm 000, allowed [pa eebd5a735000 perm 101 via ipa 000100013000 current] (core cycle 39891,
   44358.486 ns)
   CASE case_leaf_tag_bits, tag bit clear in the first page ... FAILED (cycle 46631)

The other four survivors are taken as equivalent at the ports, by argument and not by proof.

- The stage-1 walk cache match for INV_S2 stuck at 1 (``u_walk_cache.s1_match``). An INV_S2 visit then removes
  every valid stage-1 walk entry in the sets that it visits, of any VMID and signature. A walk entry only saves
  reads, so later walks read more descriptors and return the same results. In ``inv_s2`` with seed 1 the
  mutant raised the reads from 23,142 to 23,237. The Interface leaves the number of reads free, so no check
  written from it can see the difference.
- ``fill_holding`` of walk 3 stuck at 0. An aborted walk 3 can then restart while a fill that it handed over is
  still in a fill unit. That fill is already dropped: the unit's copy of the match register equals the walker's
  in every cycle, so it saw the match that aborted the walk, and its drop flag stays set until the unit accepts
  the next fill. The restarted walk's own fills wait behind it in the same unit, and the done pulse of the
  dropped leaf fill comes in the cycle in which the unit can first accept the new one, before the walk waits for
  its own. Only the timing of reads can change.
- ``walk_answering[3]`` stuck at 1 in ``walk_release``. The release of walk 3 then no longer needs the walk to be
  answering. Releasing an idle walk changes nothing. A busy walk that is not answering always has an attached
  entry: the start attaches its entry on the same edge, an entry leaves only when its answer is transferred,
  which needs the walk to be answering and not matched, and a walk that has answered its last entry stays in
  ST_ANSWER until it is released, or until a miss that attaches to it on the same edge lets an abort through.
  The release term is therefore zero in every cycle in which the mutant would change it.
- The idle case match of walk 0's ``rec_count_q`` stuck at 1. ``start`` then clears the record count in every
  state except the three that count records. The miss queue starts only walks that its idle copy shows as idle,
  and the copy changes on the same edges as the walk states, so ``start`` never reaches a busy walk.

The facts that these arguments rest on were checked in an instrumented copy of the design (never part of the
bench) in every cycle of the twelve runs. The idle copy always equalled the walk states, no walk was
started while busy, and no busy walk was without an attached entry while it was not answering. An aborted walk
was held only by a fill in 23 cycles of ``sync_race,walk_release``, and every such fill was already dropped.
INV_S2 visits met 455 valid stage-1 walk entries that the correct compare keeps, which the first mutant removes.
The first two arguments hold only because the specification leaves the number and timing of fabric reads free.

With ``leaf_tags`` in the bench (commit 034f07b), ``signoff run signoff/iotlb.toml --only mutants -j 4`` caught 28
of 30 mutants over all modules and 18 of 20 in control logic, and passed both bars in 891 s. Mutant 17 fails
``test=miss,walk_cache_ways,leaf_tags`` there as above, and the four survivors are the four argued above.

``case_fill_pending_sweep`` was widened for an earlier survivor, ``leaf_conflict`` stuck at 0 in the clear mask,
which had escaped it. A copy of the design with ``leaf_conflict`` forced to 0 in the clear mask now fails
``sync_race`` with seeds 1, 2 and 3. Each run stops at
the limit of 12 errors, after 11 failed runs of the case at densities from 0 to 95%. The first failure with seed
1 is shown below. A second copy, with ``leaf_conflict`` forced to 0 in every use, fails with seed 1 in the same
way.

.. code-block:: text

   BENCH FAIL translation removed by a completed SYNC: vmid 0a11 asid 0001 va 000035800000 tag dc accepted at
   43336 got pa a44d92a40000 perm 111, allowed [pa d7f30df9f000 perm 011 via ipa 000200482000 current]
   (core cycle 43340, 48193.774 ns)
   CASE case_fill_pending_sweep, hit density 0%, offset -6 ... FAILED (cycle 43427)

The offsets of the case were chosen against the timing of this design. In an instrumented copy of the design
(never part of the bench), the sweep visited X's set while X's fill was marked but not yet written, with no
other entry of the bucket in the set, in 39 of the 135 runs of the case: 3 at 0%, 3 at 50%, 7 at 80% and 13 at
each of 95 and 100%. With no hit stream the window is narrow, because an invalidation that arrives before the
walk knows its stage-2 size aborts the walk, as the specification requires.

The design at commit 3a1aca4 cleared a walk context's IPA records only at reset and on an abort, not when the
context started a new walk. ``case_walk_records`` fails on it. With seed 1, ``inv_s2`` stops at the limit of 12
errors after failing the case at 2 and at 5 rounds for all three leaf sizes (the last of these ends the run before
its ``CASE`` line), and passes it at 0, 1, 3 and 4 rounds. In every failure the SYNC completed while the read was
still held, so the walk was not aborted. The first failure is shown below. On the current design the case passes
with seeds 1 to 4, and the SYNC waited for the release in every one of the 33 runs of each seed.

.. code-block:: text

   BENCH FAIL translation removed by a completed SYNC: vmid 0a11 asid 0001 va 640005678000 tag a7 accepted at
   46046 got pa 86c1ccf15000 perm 101, allowed [fault 3        ] [pa d25c6f93f000 perm 101 via ipa
   000100065000 current] (core cycle 46459, 51662.102 ns)
   CASE case_walk_records, 2 walks on every walk context, stage-2 4K leaf read held by walk 0, SYNC done before
   the release ... FAILED (cycle 46465)

An earlier version of the design failed two rules, and the bench caught both. First, ports took transfers on the
fourth edge after their reset pin fell. For example, ``xlt_req`` was accepted at 26,211.758 ns after
``rst_core_n`` fell at 26,208.077 ns. Second, a walk that an invalidation aborted reissued its read ID before the
outstanding read returned. In R9 at offset 18, ID 0 was read at cycle 11,804 and again at cycle 11,810, before
the first answer at cycle 11,814, and the request got fault 2 instead of PA 0x9dcabb012000. Neither failure is
seen on the current design.

``table_race``, ``walk_release`` and ``walk_cache_ways`` check the three faults mended in commit 25f81c7. Each
fails alone on the RTL of commit 4bc6012, before the mend, and passes on 25f81c7, with ``WALKS`` at 6 and also
with a copy of the RTL whose ``WALKS`` default is 10. With the limit of 12 errors lifted in a copy of the bench,
every one of the 24 rounds of ``case_table_write_race`` fails on 4bc6012, each with exactly one answer through
the other key's root. ``case_release_after_fault`` fails in the 2 of its 48 rounds with the request 0 cycles
after the packets (19 reads after the fault 3 answer), and ``case_release_after_last_read`` in the 3 of its 96
rounds with INV_S2 12 cycles after the last answer (6 reads). ``walk_cache_ways`` fails in all six stage-1 and
all six stage-2 sets. The first failures on 4bc6012 are shown below.

.. code-block:: text

   BENCH FAIL case_table_write_race, CTX_SET gives entry 0 of (V, a) to (V, b), 4 walks, beats back to back:
   vmid 0a11 asid 0001 va 000020001000 answered at cycle 3542 with pa 5f6ddcabc000 perm 111, the translation
   through the root of another key (core cycle 6937, 7714.750 ns)
   BENCH FAIL case_release_after_fault, request 0 cycles after the packets: 19 descriptor reads after the
   response, with no request outstanding (core cycle 8592, 9555.110 ns)
   BENCH FAIL case_s1_walk_cache_ways, set 40: level-2 descriptors of VA 400408000000 and 400448000000 read 1
   and 1 more times after both were filled into a free set, expected none (core cycle 2845, 3164.446 ns)

``+test=sweep_cost``, run by hand (``+verilator+seed+N +seed=N +test=sweep_cost``, seeds 1 to 3) on the RTL of
25f81c7 with the bench of commit 97afd37, gives the sweep figures of the Specification's Command unit and sweep
engine section and the walk answer figures of the Interface's Lookup timing section. Under an unbroken hit
stream a lone walk whose last read was a stage-2 descriptor answered 58 cycles after the fabric's answer to that
read, and a lone walk that made one read, its stage-1 leaf, and then found its final IPA in the stage-2 walk
cache answered 63 cycles after it, in each of 48 walks on every seed. With six walks at once the figures were
51 to 191 cycles (186 and 181 on seeds 2 and 3) and 56 to 195 cycles (196 and 197). Without hits they were 21,
and 21 to 63 (59 and 64).

With ``+fab_ratio=0.5`` and ``+fab_ratio=3.0`` (``clk_fab`` at half and three times the ``clk_core`` period,
seed 1, commit 2584062), ``workload``, ``miss``, ``inv_s1``, ``inv_s2``, ``backpressure``, ``errors`` and
``random`` passed at both ratios, ``sync_race`` at 0.5, and ``rst_core``, ``rst_fab`` and ``rst_both`` at 3.0.
``sync_race`` failed at 3.0 in its fill phase, whose wait of 10,000 cycles, chosen at the default ratio, ran out
with one request outstanding while the fabric side ran 2.5 times slower. The reset runs were not run at 0.5,
since the bench holds a reset for 16 ``clk_fab`` cycles, shorter than the 16 ``clk_core`` cycles that the
Interface asks for when ``clk_fab`` is the faster clock.

The wait for the end of the mixed traffic in ``workload`` allows two sweeps within the SYNC bound (13,000
cycles) for each of its SYNCs still due, since each round sends INV_S1, INV_S2 and a SYNC. The six rounds are
sent every 500 cycles but take about 1,330 cycles each, so five SYNCs are still due when the traffic stops. A flat
limit of 6,000 cycles failed on 25f81c7 although every SYNC completed within 1,320 cycles of its acceptance. With
the walk-cache fills keeping their entries, the INV_S2 sweeps find more matches there than on 4bc6012 (second
passes of about 640 cycles against 500).

What is not checked
-------------------

- The number of fabric reads is checked only where the specification fixes it: R6, the miss merge, the walk
  again after a fault and the idle walk port once a walk has answered its last request (``walk_release``).
  ``walk_cache_ways`` holds the walk caches to the geometry and fill rule of the microarchitecture (Leaf and
  walk cache rows), which the interface leaves free. It fills at most two entries into a set, so the toggle
  bit is not checked. Elsewhere the bench does not check whether walk-cache entries are used, or whether they
  survive an invalidation that need not remove them. A change that only makes the walk caches remove more
  passes every run.
- Leaf cache entries that an invalidation need not remove are checked only in ``case_inv_keeps_set``, which reads
  the Invalidations table of the specification as exact for INV_S1 of one VA. Stage-2 invalidations may remove
  more than they must, so no such check is made for them.
- ``case_leaf_tag_bits`` reaches each way only through the fill rule of the microarchitecture (first invalid
  way). Under another rule it still checks every answer but may leave a way out. It uses 4 KiB pages only, so the
  tag compare of 2 MiB and 1 GiB entries is reached only by the other runs.
- The replacement way is not checked against a policy. ``case_reset_replacement`` only requires that the same
  fills after each core reset give the same hits and misses.
- An unnecessary abort of a walk costs only time, so a walk that is aborted too often is not detected.
- The bench cannot see inside the pipeline. R3 and R9 sweep the invalidation over a range of cycles relative to
  the last fabric answer of a walk, on the assumption that the lookup and the fill fall inside that range. The
  bucket hash is not specified, so ``case_fill_pending_sweep`` relies on two IPAs in one 2 MiB region sharing a
  bucket. The case also fills every Y of a region before X is walked, and clears VM 0x0A11 with INV_S2_VM
  first, because a recent walk of Y or an older entry of the same bucket in X's set can keep the sweep out of
  the window. A change to the fill or sweep timing can move the window out of the offsets again, and the bench
  would not notice.
- INV_S2 does not drop stale stage-1 results. A stale fault is dropped only by an invalidation of its own page.
  Stage-2 changes to pages that hold stage-1 tables are made only in ``case_vmid_reuse`` and
  ``case_table_move``. In these cases the bench allows more than the specification does.
- The hold rule on ``walk_req`` is not checked while either reset pin is low, nor for 500 ``clk_core`` cycles
  after a core reset. The specification lets the fabric side drop ``walk_req_valid`` while a core reset drains
  outstanding reads.
- The 13,000-cycle SYNC bound is checked only in R1. Elsewhere a wait for a SYNC allows 12,000 cycles, less than
  the bound, so a design that met the bound with slower sweeps could fail those waits. The 1,000 cycles of
  ``case_sync_rsp_ready_low`` (no invalidation, no response in the block) are a bound of the bench's own choice.
  ``case_answer_hold`` allows 150 cycles from the walk's last fabric answer, more than the 63 cycles that the
  Interface chapter gives for one walk, so that bound is not checked.
- ``+test=sweep_cost`` measures sweep costs and walk answer latency and prints them, but asserts no bound, and it
  is not one of the twelve runs of ``design.json``. The worst sweep that the Specification derives (two full
  bucket rows) was measured only as the nearest case that can be built, 512 visits with 256 matches.
- The runs of ``design.json`` use one clock ratio (``clk_fab`` at 1.2 times the ``clk_core`` period). Other ratios
  were run by hand once, with seed 1 (see Results).
- Miss latency has no bound in the specification, so waits for the block to go idle are watchdogs only. After
  the purge at the end of each random-traffic test every page misses, and that wait allows 8,000 cycles plus 100
  a request. With ``WALKS`` = 6 the ``backpressure`` drain of 216 misses took up to 8,703 cycles over seeds 1 to
  5, which a flat 8,000-cycle limit had failed although every request was answered.
- ``case_walk_records`` starts each run from a core reset and counts rounds from there, and every walk in it
  reads four stage-1 tables. A design that loses a walk's records after some other number or mix of walks (walks
  shortened by the stage-1 walk cache, restarts after aborts) may pass it. The 600 cycles that the held read
  waits for the SYNC are the bench's own choice, more than twice the 240 to 260 cycles that a SYNC after one
  INV_S2 took in the earlier cases of ``inv_s2``.
- Scan shift and ``test_mode`` are not exercised. Both are held low.
- The bench runs in Verilator, which has no unknown values. The reset state of outputs is left to the four-state
  simulation.

Continuous integration
----------------------

``.ci/run`` installs what the checks use and runs ``make ci``: lock, design and bench, mutants and coverage, beside
them the flow through placement, ``signoff run --early`` on the placed database, and the floorplan check with its self-test.
The CI run of commit 0719439 took 1,436 s of wall time, against an aim of 20 minutes; about 20 minutes of it is the placement of the full-size block on eight threads (1,226 s in r07), which
no other CI step repeats. ``.ci/run`` of commit a3df549, in a fresh clone with an empty ``HOME`` on a newly
started machine, passed in 3,407 s, while an eight-thread flow run (r09) shared the machine: placement took
1,669 s of it, synthesis 341 s, mutants 488 s, coverage 233 s and the bench 214 s. That figure says how long CI
takes under load, not on a quiet machine; no quiet run of the current commit was made. ``.ci/run`` of commit
6303a20, in a fresh clone with an empty ``HOME``, passed in 3,099 s beside an eight-thread detailed route (r16),
and the project's CI of commit 04fe84f passed in 3,062 s. CI therefore takes about 51 minutes against the aim of
20, and placement of the full-size block is most of it. The bench runs again inside mutants and coverage, since
each mutant and the coverage build need their own simulation, so nothing was cut.

Since commit dde07a6, ``make ci`` runs the bench, mutants and coverage beside the flow instead of before it, the
checks on ``CI_CHECK_CORES`` threads (6 by default). ``make ci NUM_CORES=4 CI_CHECK_CORES=3`` in a fresh clone of
dde07a6 with an empty ``HOME``, beside an eight-thread ECO route (r23), passed in 2,353 s: placement took 1,629 s
on four threads, synthesis 341 s, and the checks (bench 223 s, mutants 821 s, coverage 256 s) ended while
placement ran. CI therefore takes about 39 minutes, still twice the aim. Placement is what is left, and more
threads do not shorten it much: 1,629 s on four threads here against 1,669 s on eight for a3df549.

