IOTLB design review
===================

The plan was reviewed against the requirements and the plan alone. Concrete cases were worked through it step by
step, in ordinary operation, at limits, errors and mode changes, and its budgets were recomputed. Every fault below
was shown with a failing case, and the plan was then fixed. A second reading of the fixed plan found R18 to R23,
and each of those fixes is now part of the plan. Later work that changes the architecture is reviewed in the same
way. R24 to R28 come from the setup and electrical reports of the routed run r07 and changed the frozen RTL. R29
to R31 are faults of the RTL found after release 1.1, R32 and R33 faults of its sign-off set-up, and R34 and R35
faults of the flow seen in release 1.2's layout.

Serious findings break function, sign-off or a target. Minor ones cost performance or were errors in the plan's
text. Cover names a run of the bench (``+test=``), a case within it, a Murphi model or a flow run. The status is
updated from the runs as they are done.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 24 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - Under an unbroken hit stream every leaf SRAM cycle went to a lookup. A fill or swept set never got its read
       and write, so a sweep never ended and a SYNC never completed.
     - Serious
     - Ordering rule 3. Each access of a fill or swept set that has waited 8 cycles holds ``xlt_req_ready`` low for
       one cycle and takes the slot that this frees.
     - ``+test=sync_race``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R2
     - A walk read an old level-3 descriptor. An INV_S1 of that VA then found nothing cached and its SYNC
       completed, after which the walk filled the old translation.
     - Serious
     - Rule 5 compares stage-1 invalidations with each walk's VMID, ASID and VA page and aborts a match. Rule 6
       makes the SYNC wait for the restart.
     - ``+test=inv_s1``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R3
     - A fill wrote its leaf way while its bitmap mark waited behind a sweep's row read. The sweep missed the set,
       and the abort dropped only the mark.
     - Serious
     - Rule 4 writes the mark before the leaf way. Rule 5 commits a fill only in a cycle without a match.
     - ``+test=sync_race``, Murphi pipeline model
     - Passes (bench, release 1.3 run r26, commit 8d01ebc); the Murphi model was last run before
       this commit

   * - R4
     - A 2 MiB entry was copied into the sets of the VAs that missed in it, and an invalidation at the block's base
       probed only the base's own set.
     - Serious
     - Block-set vectors for the leaf cache and the stage-2 walk cache. An invalidation by address also visits
       every flagged set.
     - ``+test=inv_s1``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R5
     - Entries built through two 4 KiB IPA pages of one 2 MiB stage-2 block fell into different buckets, so an
       invalidation of the block swept one bucket and left the other entry.
     - Serious
     - The row keeps the stage-2 mapping size, the signature is taken on the IPA aligned to it, and the bucket on
       IPA[47:21] (IPA[47:30] for 1 GiB).
     - ``+test=inv_s2``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R6
     - With every walk busy, two misses to one new page waited in the queue and later started two walks.
     - Minor
     - Rule 1 also compares a miss with the waiting misses.
     - ``+test=miss``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R7
     - A fabric reset cleared its FIFO write pointer while the core side ran, and the core's synchroniser could
       see a Gray code in between and pop an entry already consumed.
     - Serious
     - The walk port FIFOs reset by handshake, and both sides' pointers clear only after both sides have seen the
       request.
     - ``+test=rst_fab``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R8
     - After a reset of one side a read ID could be reused while the old read's answer was still coming.
     - Serious
     - After a core reset the fabric side drops outstanding answers and holds ``walk_req_valid`` low until none is
       outstanding. The fabric answers no read accepted before ``rst_fab_n`` is released.
     - ``+test=rst_core``, ``+test=rst_fab``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R9
     - A walk looked an IPA up before it recorded it, and an invalidation compared once, on the older records,
       missed the walk, which then filled the old PA after the SYNC.
     - Serious
     - Rule 5 compares the invalidation in every cycle until its sweep ends, and a walk records an IPA at least one
       cycle before it looks it up.
     - ``+test=inv_s2``, Murphi pipeline model
     - Passes (bench, release 1.3 run r26, commit 8d01ebc); the Murphi model was last run before
       this commit

   * - R10
     - A reset falling just before an edge let a transfer complete that the cleared logic then lost, and could leave
       ``xlt_req_ready`` metastable towards a cluster not in reset.
     - Serious
     - ``reset_sync`` asserts and releases on clock edges. Each port's ready or valid register enters reset one
       cycle before the logic behind it and leaves one cycle after.
     - ``+test=rst_core``, ``+test=rst_fab``, ``+test=rst_both``, four-state reset simulation
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R11
     - The kit's 256x128 model ORs writes, so no bit can be cleared, and the 64x256 macro has no model.
     - Minor
     - The wrappers carry the project's own plain-write models.
     - The bench and gate simulation, with the project's SRAM models
     - Passes: bench and ``signoff`` gatesim with the project's models (release 1.3 run r26, commit 8d01ebc)

   * - R12
     - At the 30% track cap, M7 straps alone drop about 16.5 mV under an even load and about 19.8 mV over a macro
       column (estimates), more than the share that the plan gave M7.
     - Serious
     - M7 and M5 share 17 mV, denser M5 straps run over the macro columns and the logic, and the grid is sized from
       the first measured power.
     - IR estimate at placement fed only at the M7 strap ends, then the sign-off ir check
     - Passes: sign-off ir reads 7.57 mV on VDD (1.08%) and 7.00 mV on VSS at 42.8 mW (release 1.3 run r26, commit 8d01ebc)

   * - R13
     - A hand-built trunk with CTS below its taps leaves gated branches unbalanced, and SRAMs on a tree of their
       own are clocked early, beyond the 80 ps skew limit.
     - Serious
     - CTS builds the tree from the pin. The SRAM clock pins are detached before CTS and hung on the register tree
       afterwards. Clock gates serve groups of at least 8 flops.
     - Project insertion and skew script on every clock-tree run
     - Passes: 57.4 ps of skew at SS on the routed tree (release 1.3 run r26, commit 8d01ebc); r06 had
       165.0 ps before the tree was redesigned (r08, r09)

   * - R14
     - The insertion split added to exactly 350 ps, which the 5% late derate of sign-off makes 367.5 ps.
     - Serious
     - 330 ps planned, split by path length and measured with the sign-off derates.
     - Project insertion and skew script on every clock-tree run
     - Passes: 342.5 ps at SS on the routed tree (release 1.3 run r26, commit 8d01ebc; r25 had 352.4 ps, R34); r06 had
       426.6 ps

   * - R15
     - The plan described ``cells`` as a ceiling, but the size check multiplies it by 1.5.
     - Minor
     - The plan now says that the lock sets ``cells`` to twice the estimate, so up to 150,000 synthesised cells
       pass.
     - None, a change of wording
     - No test needed
   * - R16
     - The compare-stage budget understated skew, setup and clock-path OCV (about 125 ps) and the ``rd_out`` wire
       (60 to 85 um).
     - Minor
     - Figures restated. The stage keeps about 710 ps for about 300 ps of logic.
     - Placed timing at SS
     - Passes: routed setup met at SS, +7.5 ps (``signoff`` slack, release 1.3 run r26, commit 8d01ebc)

   * - R17
     - Sign-off adds ``macro_mw`` to the Liberty's own macro power, so entering the specification's figures there
       would count each macro twice.
     - Minor
     - No ``macro_mw`` in the locked limits. The project adds only a shortfall that the power report shows.
     - First full sign-off power report
     - No shortfall: each 256x128 macro counts 2.56 to 2.57 mW and each 64x256 macro 2.55 mW (r06), so no
       ``macro_mw`` is added

   * - R18
     - A stage-1 invalidation missed the 4 KiB pieces of a 2 MiB or 1 GiB guest page that stage 2 maps with 4 KiB
       pages, because their sets were not flagged.
     - Serious
     - The leaf row records the stage-1 size, and a set is flagged when either stage's size exceeds 4 KiB.
     - ``case_s1_block_s2_pages`` in ``+test=inv_s1``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R19
     - A sweep cleared the bitmap mark of a fill whose leaf way was not yet written, so a later invalidation skipped
       the set.
     - Serious
     - A sweep never clears a bucket bit or block flag of a set with a fill pending.
     - ``case_fill_pending_sweep`` in ``+test=sync_race``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R20
     - An invalidation missed a walk that had not yet learned the size of its block.
     - Serious
     - A walk whose size is not yet known is compared at 1 GiB alignment, in both stages.
     - ``case_unknown_size`` in ``+test=inv_s2``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R21
     - No command removed every stage-2 entry of a VMID, so a reused VMID saw the pages of the VM that had it
       before.
     - Serious
     - INV_S2_VM removes the VMID from all three caches and aborts its walks.
     - ``case_vmid_reuse`` in ``+test=inv_s2``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R22
     - A guest could make two ways match one request, and a one-hot AND-OR select then formed a PA outside its VM.
     - Serious
     - The way select is a priority select.
     - ``case_two_way_match`` in ``+test=errors``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R23
     - A read accepted while ``rst_fab_n`` was being synchronised could be answered after the reset, on a reused
       ID.
     - Serious
     - The fabric answers no read accepted before ``rst_fab_n`` is released.
     - ``case_read_during_fab_reset`` in ``+test=rst_fab``
     - Passes (bench, release 1.3 run r26, commit 8d01ebc)

   * - R24
     - In the routed run r07 the 46 spare bits of the walk cache fill rows were flops that always held zero. Their
       D pins hung on one tie cell that spanned the block, with 1,414 ps of slew at SS against the 320 ps limit.
     - Serious
     - The fill row registers and the ``wdata`` pin registers hold only the used fields. The spare bits are tied
       to zero at the macro's ``wdata`` pins.
     - Bench (walk cache fills in every run), synthesis flop count
     - Bench passes on the changed RTL, and synthesis leaves no walk cache flop on the tie net. Placement gives
       each constant load its own tie cell (107 TIELO in r09). No pin is over the slew limit at SS, TT or FF
       (``signoff`` electrical, release 1.3 run r26, commit 8d01ebc)

   * - R25
     - In r07 the invalidation compare ran from the broadcast register through the walks' compare into the match
       registers and the fill units' copies within one cycle: -153.0 ps at SS on ``s2_blocked_q``, -137.9 ps on
       the leaf fill's copy, -77.4 ps into the sweep's visit vector.
     - Serious
     - The field compares are registered and the match is formed from them one cycle later. The sweep settles
       three cycles instead of two and decodes its sets from its own copy of the kind and page.
     - ``+test=sync_race`` (R3), ``+test=inv_s2`` (R9), Murphi pipeline model
     - Bench and pipeline model pass on the changed RTL. Setup met at SS on the routed block (``signoff``
       slack, release 1.3 run r26, commit 8d01ebc)

   * - R26
     - In r07, 108 endpoints of the sweep's stage-1 clear mask failed setup from the sweep's group word (-53.6 ps).
       Synthesis had merged the stage-1 fill's mark with the fill's next-state logic, which the sweep's set pick
       feeds.
     - Serious
     - The mark reaches the sweep through a register. The fill is pending from the cycle after its mark, and the
       mask is written to the bitmap at least three cycles after the mark.
     - ``+test=sync_race`` (``case_fill_pending_sweep``), ``+test=inv_s2``
     - Bench passes on the changed RTL. Setup met at SS on the routed block (``signoff`` slack, release 1.3 run r26, commit 8d01ebc)

   * - R27
     - In r07 the path from a walk's state through the leaf arbiter into the leaf fill's row register failed setup
       by 53.7 ps.
     - Serious
     - Each walk's leaf request is a flop, set and cleared with the state.
     - Every bench run that fills the leaf cache
     - Bench passes on the changed RTL. Setup met at SS on the routed block (``signoff`` slack, release 1.3 run r26, commit 8d01ebc)

   * - R28
     - In r07 the answer register of the miss queue failed setup by 38.0 ps from the registered pick, which was
       decoded from a walk index in front of a 6-way select.
     - Serious
     - The pick is also registered as a one-hot walk select, and the answer takes an AND-OR of the walk results.
     - ``+test=miss``, ``+test=sync_race`` (``case_answer_withdrawn``)
     - Bench passes on the changed RTL. Setup met at SS on the routed block (``signoff`` slack, release 1.3 run r26, commit 8d01ebc)

   * - R29
     - A VM_SET or CTX_SET that executed on the edge that registered a walk's key matches gave the walk a match of
       the old key with the root of the new entry, so a request was translated through the tables of another
       context or VM. A sweep's end loads the next command and restarts the walks that it held in the same few
       cycles, so the window was hit every time.
     - Serious
     - The tables are written only on an edge that registers no key match, so the match and the root of one
       lookup come from one state of the tables (commit 25f81c7).
     - ``+test=table_race`` (``case_table_write_race``)
     - Bench and gatesim pass on the changed RTL (release 1.3 run r26, commit 8d01ebc)
   * - R30
     - A walk whose last request left in the cycle before an invalidation matched it was aborted instead of
       released, and restarted with no request: 5 to 24 more descriptor reads and a fill after the SYNC.
     - Minor
     - The miss queue releases a walk with no entry left also while it is blocked, and the release wins over the
       abort in ``ST_ANSWER`` (commit 25f81c7).
     - ``+test=walk_release``
     - Bench and gatesim pass on the changed RTL (release 1.3 run r26, commit 8d01ebc)
   * - R31
     - Walk-cache fills took their way from the valid bits of whatever access followed their own compare, or X
       after a cycle without chip enable, so valid entries were evicted while a way was free.
     - Minor
     - The fill way is registered at the fill's compare, as in the leaf fill (commit 25f81c7).
     - ``+test=walk_cache_ways``
     - Bench and gatesim pass on the changed RTL (release 1.3 run r26, commit 8d01ebc)
   * - R32
     - ``scan_en`` was timed in no sign-off mode: the shift mode held it at 1 by case analysis and the functional
       mode at 0, so its paths to the SE pins of every scan flop and clock gate were checked in neither.
     - Serious
     - The shift mode leaves ``scan_en`` free and times it at 40% of the 10 ns period against each clock, with
       its reference to the other domain's clock bounded at 10 ns.
     - ``signoff`` constrained, exceptions and slack in ``shift``
     - ``signoff`` constrained, exceptions, clocks and slack pass in ``shift`` (release 1.3 run r26)
   * - R33
     - ``make signoff`` passed when ``signoff run`` ended SIGNOFF FAIL, since its status was that of the own
       checks alone.
     - Minor
     - The target runs the own checks and then fails if either failed.
     - ``make signoff``
     - Changed in the Makefile
   * - R34
     - In release 1.2 (r25) the ``clk_core`` insertion delay read 352.4 ps at SS, over the 350 ps limit. The tree is
       balanced up to its slowest leaf, and the slowest leaves were clock gates of 24 registers: 45 ps from the
       gate's clock pin to its latest sink, against 30 ps for a gate of 9 and 20 ps for a leaf buffer of 14.
     - Serious
     - A clock gate drives at most 16 registers (``CTS_GATE_LEAF_SIZE``); leaf buffers keep groups of 24.
     - ``scripts/check_clock.tcl`` in ``make signoff``
     - Passes: 342.5 ps insertion and 57.4 ps skew at SS with the 5% late derate on the routed tree (release 1.3
       run r26, commit 8d01ebc)
   * - R35
     - In release 1.2 (r25) two loads of a 110 um net were over the 320 ps slew limit at SS, TT and FF. The ECO
       repaired slew on the extracted routes and then routed every wire again, and that net came out at 374.1 ps;
       ``repair_design`` had judged it on its placement estimate, which was under the limit.
     - Serious
     - The ECO routes again only the nets that it changed. A last stage (``5_3_slew``) judges every pin on the
       extracted routes of the block that is released, buffers and sizes the nets over a limit with every other
       net held, routes only what changed and judges again.
     - ``signoff`` electrical, and the stage's own judgement
     - Passes: ``signoff`` electrical passes at SS, TT and FF in both modes; the stage's last round read no pin over a
       limit and no hold miss (release 1.3 run r26, commit 8d01ebc)
