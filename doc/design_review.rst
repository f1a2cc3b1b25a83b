Design review
=============

The plan was reviewed before design work by working concrete cases through it
step by step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Findings 1 to 14 come from the first version of the architecture, and
findings 15 to 20 from a second reading of this specification. Findings 21 to
25 come from a reading of the floorplan, power, clocking and size plans as they
were revised after the first complete layout of both levels. Each held, and
each is fixed in the specification. No requirement was eased. A later change to
the architecture gets the same review.

A finding is high when it loses or corrupts a row, hangs the unit or misses a
target, and medium when it misses a limit by a small margin. A bench run is one
run of the testbench (``make sim``). Its runs are workload, duplicates, miss,
reuse, config, backpressure, fill_errors, reset, latency, invalid and random.

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 26 18

   * - No.
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Mask lost after hand-off. Index (token 40, head 0, mask 0x01) is handed to
       translation at edge 2, and a duplicate with mask 0x02 merges into the same
       entry in that cycle. The hit frees the entry and sends 0x01 only, so query
       head 1 never gets the row.
     - high
     - Handed entries leave the window at once. A lane that matches an entry
       being handed in the same cycle starts a new entry and a second row.
     - bench run duplicates
   * - 2
     - Duplicates in one group. Lanes 0 and 2 both carry (token 7, head 1), both
       miss the window and take two entries. A later duplicate matches both, and
       the row is gathered twice.
     - high
     - Lanes are merged with one another before the window compare, and the
       window holds at most one entry per (token, head).
     - bench run duplicates
   * - 3
     - Pending fill taken as a miss. A second token of page P is looked up while
       P's slot is filling. The owner matches but the slot is not ready, so a
       second slot is allocated and P is fetched twice.
     - high
     - Three outcomes: hit, pending (parked on the slot, no allocation) and miss.
     - bench run miss, protocol model: pipeline
   * - 4
     - Reallocation races a lookup. A lookup of P reads slot X while a miss of Q
       allocates X, because nothing counts as in flight yet. Q's fill overwrites
       X and the arrays get Q's data tagged as P. A ready slot also never became
       free again, so allocation stopped at the 33rd page.
     - high
     - A slot is allocated only when it is not filling and has no rows in flight
       and no parked group. Whenever the decision register waits or allocates,
       the younger lookups in translation are squashed and repeat their reads.
       The first fix, counting a lookup from its block-table read, was replaced
       after finding 15.
     - protocol model: pipeline, bench run reuse
   * - 5
     - Kit SRAM models. They OR each write into the old word, so a refilled slot
       holds a mix of P and Q and the bench fails at the first slot reuse. The
       64x28 ships only a stub.
     - high
     - The project writes its own model of each macro (a write replaces the word,
       the output is unknown after a cycle with ``ce_in`` low) and names it in
       both sign-off configurations.
     - SRAM model test, which fails on the kit's 256x128 model, bench run reuse
   * - 6
     - Reset in mid-fill. The unit is reset while slot 5 has 30 of its 64 beats.
       The DMA sends the rest after the reset, and a new page allocated to slot 5
       receives them.
     - high
     - A reset abandons every fetch in flight, and the DMA sends no beat of them
       once ``fill_ready`` has risen again. Beats to a slot that is not filling,
       or past the 64th, are dropped and flagged.
     - bench run reset, bench run fill_errors
   * - 7
     - Skid buffer overrun. Two read stages that cannot stall feed two skid
       entries, so a falling ``out_ready`` meets three beats. Avoiding the loss
       capped the unit at 1.33 row pairs per cycle, under the 1900 per thousand
       cycles required.
     - high
     - The read pipeline stalls by holding the bank address with ``ce_in`` high,
       so the bank reads the word again. The hold takes ``out_ready`` straight
       from the pin. Two entries then suffice at full rate.
     - bench run backpressure, bench run workload
   * - 8
     - Eviction cannot stop queued gathers. Rows already queued in a partition for
       slot S are read after the evict, possibly after the DMA has reused S. A
       release that waits for a configuration packet deadlocks behind the
       stalled lookup.
     - high
     - An acknowledge on the fetch port is sent once S has no rows in flight and
       no parked group, and the DMA acts only after it. The release never waits
       for configuration.
     - protocol model: messages, bench run evict_queued in revision ``eco2``
   * - 9
     - Latency of the fourth row. Four indices of one page share one partition,
       which starts a row every two cycles, so the rows were transferred at
       edges 12, 14, 16 and 18, against a limit of 16.
     - high
     - Fixed path cut to 9 edges (block-table address straight from the window
       select, bank address from the partition's pins). The fourth row is valid
       after edge 15 and transferred at edge 16.
     - bench run latency, which checks the bound on every index, bench run
       workload
   * - 10
     - IR share. Eight 5 mW banks in 230 x 145 um draw 1.2 W/mm2, which alone read
       about 2% at the top with one feed point per bump, against a 2% share.
     - high
     - Shares of 0.5% (3.5 mV at 0.7 V) for the partition and 2.5% (17.5 mV)
       for the top, and each bump fed at several points under its pad.
     - signoff ir at both levels
   * - 11
     - Channel limit. With the top region between P1 and P2, the partitions stood
       190 um apart against at most 12 um.
     - high
     - Top region at the west end, three channels of 11.664 um.
     - floorplan check of the top (``make top-check``), outside CI
   * - 12
     - Port-register skew. Port registers split between the west end and the
       middle sat on two clock branches, 33 ps from the mean at FF against 30 ps.
     - medium
     - All top port registers in the top region, on one branch.
     - signoff clocks at FF (open at the top, see the pending list)
   * - 13
     - Crossbar cut. Pairs of one key and one value bank, with pins in lane order,
       sent 1,024 wires across the middle of the south band, 109% of its tracks.
     - medium
     - Key banks in the west half and value banks in the east half, pins in lane
       order. The worst cut is 512 wires.
     - global-route congestion map of the partition, not made yet
   * - 14
     - Window depth and rate. Entries held through translation kept eight of them
       busy at peak, so a depth of 8 would lose the rate.
     - medium
     - Removed by the fix of finding 1. Handed entries leave the window, so the
       depth only sets how many duplicates merge.
     - bench run workload
   * - 15
     - A miss waits for a slot that its own lookup keeps busy. Look up pages 0 to
       63 in order, then page 0 again. The pointer is back at slot 0, which page
       32 now owns, so page 0 misses and needs slot 0. Its lookup counted as in
       flight on slot 0 from its block-table read, so the miss waited forever,
       and a lookup of page 32 one cycle later also counted there. Short tests
       never wrap the pointer twice.
     - high
     - Rows count as in flight only from the cycle their group leaves
       translation. The younger lookups in translation are squashed and repeat
       their block-table and slot-state reads.
     - protocol model: pipeline, bench run reuse
   * - 16
     - A lookup parked after the wake-up. Page A fills slot 5. A lookup of A reads
       filling at edge 3, the last beat is written just after, and the parked
       groups are released before the new group is parked at edge 4. Slot 5
       never turns ready again, so the row is never sent, and the slot keeps a
       parked group and can never be reallocated, which stops allocation.
     - high
     - Parked groups are released by level, in any cycle in which their slot is
       ready. Each parked group's ready bit is registered from its slot's next
       state, so a group parked on a ready slot leaves in the next cycle.
     - protocol model: pipeline, bench run miss
   * - 17
     - A partly filled page hits after a reset. Slot 3 is being refilled with page
       A, replacing page B, when a reset comes after 20 beats. The block table and
       the owner word still name A, and slots reset to ready, so the next index of
       A streams a mix of A and B with A's tag. Resetting slots to filling would
       park it forever instead.
     - high
     - A third state, empty, set by reset. A lookup that finds its slot empty
       misses, whatever the memories hold. The host need not rewrite the block
       table after a reset.
     - protocol model: messages, bench run reset
   * - 18
     - The eviction acknowledge waits for the lookup that the eviction stalls.
       Slot 5 holds page A and the DMA evicts it. A lookup of A resolves to slot 5
       and stalls, but counted as in flight on it from its block-table read, so
       the acknowledge and then the release never come. Found after freeze, this
       would have had to be fixed within 200 cells.
     - high
     - The acknowledge counts only row groups that have left translation, so the
       stalled lookup never blocks it. The base revision already provides the
       per-slot condition.
     - protocol model: messages, bench runs evict_queued and evict_filling in
       revision ``eco2``
   * - 19
     - The top's IR analysis had no current for the partitions. Their banks draw
       160 of the unit's 168 mW of macro power, all through the top's mesh, but
       the top's limits name only the block table and the slot state. Each level
       could pass its share from ideal pins while the real drop exceeds 3%.
     - high
     - The top's analysis draws each partition's full signed-off power at its M5
       supply pins. Sign-off takes that power from the partition's own run and
       fails the top without it.
     - signoff ir at both levels
   * - 20
     - Contents of an evicted slot undefined. The DMA evicts slot 5 (page A), gets
       the acknowledge and sends 64 beats to it. The slot is ready, so the beats
       are dropped, and after release a stalled lookup of A hits the old data. Had
       the beats been taken, it would return new data tagged as A. The DMA and the
       unit could each follow the plan and disagree.
     - high
     - Beats to an evicting slot are dropped and flagged, since it is not filling.
       Release makes the slot empty, so the stalled lookup repeats its reads and
       misses, and the page is fetched again.
     - protocol model: messages, bench run fill_errors, bench runs evict_queued
       and evict_release_race in revision ``eco2``
   * - 21
     - Port band against the outline. The partitions are 145.8 um tall, as tall
       as the first die. A 2.5 um band below them puts their north edge 2.5 um
       outside the die, and 2.5 um is 9.26 rows, so they leave the row grid.
     - medium
     - The die grows by the band, which is eight rows (2.16 um) and so lies on
       the M2 and M4 track grids. The die is 147.96 um tall.
     - floorplan check: band height, partitions on the band, outline goal
   * - 22
     - IR plan over the top's share. VDD read 3.17% with three bump rows, and the
       plan added no VDD feed. VSS with a third row scales to about 3.3%.
       Removing M6 straps over the partitions would raise the drop further.
     - high
     - Both rails get three bump rows. The M8 and M9 widths and the vias down to
       the partitions' M5 pins are sized by the flow's own static IR run on the
       floorplan grid. M6 straps stay over the partitions.
     - the flow's IR run on the floorplan grid, signoff ir at both levels
   * - 23
     - Evicting a filling slot hangs the unit. Page p misses into slot s, and two
       row groups park on s. After beat 20 of 64 the DMA evicts s. If beats 21
       to 64 are dropped, s never becomes ready, the parked groups never leave,
       no acknowledge is sent, and the next lookup of p stalls translation for
       good.
     - high
     - An eviction of a filling slot takes effect when its fill completes. Its
       beats are still written and its parked groups leave. Beats are dropped
       only for a slot that was ready or empty when evicted. The DMA completes
       every fetch it was sent, except across a reset.
     - bench run evict_filling in revision ``eco2``, protocol model: messages,
       fault run ``fault_drop_evicted_fill``
   * - 24
     - Return register at the wrong end. A register for P3's returns in the
       channel west of P3 removes only P3's own route, so all three crossings
       of about 80 ps stay in one cycle.
     - medium
     - If the returns need a register, those of P2 and P3 get it in the channel
       west of P1, with two crossings before it and one after.
     - flat timing at SS on the ``done_`` and credit paths
   * - 25
     - The port buffer is not paid for. The skid-to-port path has 535 ps. If the
       partition keeps all of it up to its pin, the top's buffer and stub (20 to
       30 ps) fail the flat path by about 25 ps while both levels pass alone.
       The same holds for ``out_ready``.
     - medium
     - The partition's ``out_`` output delay and ``out_ready`` input delay are
       380 ps plus the measured buffer and stub delay, 410 ps.
     - flat timing at SS and FF on ``out*_`` and ``out*_ready``

Protocol-model cases in the bench
---------------------------------

Each counterexample of the protocol models has a directed case, and each case
is part of one bench run. The cases are described on the Protocol models page.

.. list-table::
   :header-rows: 1

   * - Case
     - Broken rule that found it
     - Bench run
   * - ``realloc_own_lookup``
     - ``fault_count_from_read``
     - reuse
   * - ``back_to_back_miss``
     - ``fault_no_replay``
     - miss
   * - ``fill_race_park``
     - ``fault_release_on_change``
     - miss
   * - ``park_full_inflight``
     - ``fault_park_check_at_issue``
     - miss
   * - ``reset_mid_refill``
     - ``fault_reset_ready``
     - reset
   * - ``stray_beats_after_reset``
     - ``fault_late_stray``
     - reset
   * - ``rewrite_pending_page``
     - none, shown by the models without a broken rule
     - config
   * - ``evict_stalled_ack`` (ECO revision)
     - ``fault_ack_waits_stalled``
     - evict_queued, in revision ``eco2`` (``make eco-sim REV=eco2``)
   * - ``evict_reuse_release`` (ECO revision)
     - ``fault_release_keeps_owner``
     - evict_queued, in revision ``eco2`` (``make eco-sim REV=eco2``)
   * - ``evict_at_pointer`` (ECO revision)
     - ``fault_allocate_evicting``
     - evict_pointer, in revision ``eco2`` (``make eco-sim REV=eco2``)
   * - ``evict_mid_fill`` (ECO revision)
     - ``fault_drop_evicted_fill``
     - evict_filling, in revision ``eco2`` (``make eco-sim REV=eco2``)

Changes made with the RTL
-------------------------

The RTL changed these parts of the architecture, and the changes have not had
the review yet.

- Translation squashes and replays the lookups behind a waiting or allocating
  decision, through a three-entry replay buffer, where the architecture asked
  for a bypass or a stall.
- The window hands at most one entry per row number, and lane l of a group
  takes candidate entry l, chosen a cycle ahead.
- The distributor's first stage is shared by all four partitions and sits in
  the top region. Its second stage has one copy for each partition, loaded only
  for that partition's groups, so that the placer can put each copy near its
  partition as the architecture draws.
- Each partition takes ``out_ready`` unregistered into its bank address hold.
- The first synthesis sets the sizes. The partition is 210.816 um wide and the
  strip 1,068.336 um long, and the top has 36,862 cells against the 16,000
  estimated.
