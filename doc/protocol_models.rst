Protocol models
===============

The ordering and replay rules of page translation are checked in two Murphi
models in ``model/murphi``. The message model, ``kvg_messages.m``, follows every
message between the host, translation, the slot manager, the partition and the
DMA as one atomic step each. The pipeline model, ``kvg_pipeline.m``, follows
translation clock edge by clock edge with its block table, slot-state memory,
slot flip-flops, parking buffer and replay, and with only the stalls and
bypasses that the Interface page and the Specification (Translation, Parking
buffer, Slot manager) state. Both are checked by Rumur at the smallest size at
which requests collide.

Running the models
------------------

``make model`` runs the checks below one after another and stops at the first
that finds an error, cannot run or takes longer than 300 s. You need the Debian
package ``rumur`` and ``gcc``. Each verifier is generated with
``--deadlock-detection off``, compiled with ``-O2 -mcx16`` and run with two
threads (``MODEL_THREADS``). Logs, verifiers and the model copies with their
constants set are written to ``build/model``. The runs are not part of CI.

``make model-faults`` breaks one rule at a time through the ``FAULT`` constant
and passes only when each run finds its own error. Each broken run also writes a
readable trace to ``build/model/NAME.trace.txt`` (``trace_summary.py``), and
these runs switch symmetry reduction off so that page names stay fixed along a
trace. The whole target took 3 min on the build machine, with no run over 64 s,
before ``fault_drop_evicted_fill`` was added. That run finds its hang after
1,638,117 states. It took 90 s in a run of the whole target on a loaded
machine, in which the slowest of the older runs took 100 s. The two pipeline
runs that end in a hang use one data beat per page to stay within the limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and settings
     - States
     - Time
   * - ``messages_reset``
     - messages, base revision, one reset
     - 1,764,055
     - 51 s
   * - ``messages_config``
     - messages, base revision, two configuration packets
     - 2,822,919
     - 68 s
   * - ``messages_reset_config``
     - messages, base revision, one reset and one packet, one intake entry,
       safety only
     - 14,079,889
     - 120 s
   * - ``messages_eco_config``
     - messages, ECO revision, one configuration packet
     - 5,047,550
     - 182 to 214 s
   * - ``messages_eco_reset``
     - messages, ECO revision, one reset, one parked group
     - 1,681,700
     - 39 s
   * - ``pipeline``
     - pipeline, no block-table write
     - 60,061
     - 22 s
   * - ``pipeline_config``
     - pipeline, one block-table write, safety only
     - 869,370
     - 62 s

The times are wall-clock times with two threads on the project's build machine.
The whole target took 8 min 22 s while ``messages_eco_config`` had 4,929,760
states and took 142 s. It grew to its present size when the DMA was allowed to
evict a slot that is still filling, and its time varies with the machine's
load. About two thirds of each run with liveness is Rumur's liveness pass.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Message model
     - Pipeline model
   * - pages (symmetric)
     - 3
     - 3
   * - slots, one in each half, so every allocation swaps the halves
     - 2
     - 2
   * - data beats per page
     - 2
     - 2
   * - frames per page
     - 2
     - 2
   * - partitions
     - 1
     - 1
   * - intake or window entries
     - 2 (1 where stated)
     - 1
   * - lookups in translation
     - 1 (atomic)
     - 3 (edges 2, 3 and 4) and a two-entry replay buffer
   * - parking buffer
     - 2 (1 where stated)
     - 2
   * - request queue (credits)
     - 1
     - 1
   * - fetch port words
     - 1
     - 1
   * - fill pipeline
     - 1 beat between decode and write
     - decode register, partition write, ``done_fill``, ready (two edges)

A row group holds one row, so rows in flight and groups are counted alike.

Message model
-------------

The host sends lookups, block-table writes (valid low, or a new frame) and
block-table reads. Translation takes the oldest packet, applies the outcome
table of the Interface page, allocates the slot at the pointer when it can be
allocated and queues the page fetch. Parked groups leave while their slot is
ready. The partition gathers the oldest queued row. The DMA takes fetch words
in order, sends the beats of each page in any order, evicts and releases one
slot at a time in the ECO revision, and after the acknowledge sends one beat of
foreign data to the evicted slot, as the DMA team intends to reuse it. The DMA
can evict a slot at any time, also while it is still sending the beats of the
slot's fill, and it then completes that fill (Design review, finding 23). A
lookup stalls when its outcome on the evicting slot would be a hit or pending,
as in the Specification (ECO revisions). A reset
returns every register to its reset state and keeps the block table, the
slot-state memory and the page buffer. Fetches that the DMA held at the reset
become stray fetches, whose beats it may still send until the first allocation
after the reset, or drop.

A message that a state does not expect stops the check: a page fetch for a
slot that the DMA is still filling, an acknowledge in the base revision or one
that the DMA did not ask for, an eviction of a slot that is already evicting,
a release of a slot that is not evicting, and a fill beat written to a slot
that is not filling. A beat to a slot that is not filling, or past its last, is
dropped at decode. The model keeps no ``ERROR`` flags, so it checks that such a
beat is never written but not that it is flagged.

The model leaves out the timing of translation, so lookups that race an
allocation or a fill completion are the pipeline model's part. It also leaves
out the dedup window, lanes and masks, register reads other than the block
table, more than one partition, and reset and configuration together with
liveness (14 million states without the liveness pass). The ECO revision is
not checked with both a reset and a configuration packet, and reset in the ECO
revision is checked with a one-entry parking buffer (8 million states and 241 s
with two entries and a one-entry intake, too near the limit).

Pipeline model
--------------

One rule is one rising edge of ``clk``. The inputs of that cycle are chosen
freely: a packet from the window, whether the DMA takes the fetch word, which
fill beat the DMA sends, and whether the array takes a row. Every block reads
the registers as they stood before the edge.

- Edge 2 reads the block table for the selected lookup. A replayed lookup is
  selected ahead of the window. No lookup is selected while the parking buffer
  is full.
- Edge 3 reads the owner of the slot that the entry names.
- Edge 4 registers the outcome from the entry, the owner and the slot's
  flip-flop state.
- From the decision register, a hit goes to the partition when no parked group
  is released in that cycle, a pending group is parked, and a miss waits until
  the slot at the pointer can be allocated, the fetch port has a free word and
  the parking buffer has a free entry. The allocation writes the block table,
  the owner and the flip-flops, queues the fetch, parks the group and moves the
  two younger lookups into the replay buffer, oldest first.
- A parked group leaves, one per cycle, in a cycle in which its slot is ready.
- A block-table write waits until no older lookup is in translation or in the
  replay buffer, and takes effect at an edge at which no lookup is selected.

The model leaves out reset (one reset gave more than 5 million states without
an answer in 280 s, so reset is checked in the message model only), eviction,
read-back, the dedup window, and block-table writes together with liveness.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - A gathered row's slot is ready and owned by the row's page. At
       allocation the slot has no queued or parked group, and no beat is written
       while a row of the slot is queued.
   * - data
     - Each slot beat holds the page and frame of the fill that wrote it, and a
       flag says whether it was written since the slot's last allocation. A
       gathered row needs every beat written since then, with its page and the
       frame that the host had set when it sent the lookup.
   * - order
     - The host keeps its own copy of the block table, updated when it sends a
       write. A lookup carries the copy's entry, and is checked against it when
       it is dropped, decided and gathered. A read must return the last write.
   * - single fetch
     - No page is fetched while an earlier fetch of it is open, unless the
       host wrote its entry since.
   * - deadlock
     - Rumur liveness: from every reachable state a state is reachable in which
       no packet, lookup or row group waits (and no eviction is open). The
       environment can stop sending, the DMA can take words and send beats and
       the array can take rows, so this is the no-stuck-state form with a fair
       environment.

A run has one reset at most. A reset in the first step leads back to the
initial state, so every behaviour without a reset is also checked after one,
where no further reset can hide a hang.

Findings and decisions
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Rule
     - Broken rule found by
     - Decision
   * - Rows count as in flight only after their group has left translation.
     - ``fault_count_from_read``: a miss waits for a slot that a younger lookup
       of the slot's old page holds, and that lookup waits behind the miss.
     - As on the Interface page. Lookups in translation never hold a slot.
   * - Younger lookups are replayed after an allocation.
     - ``fault_no_replay``: two lookups of one page back to back both miss,
       and the page is fetched twice.
     - As on the Interface page. Both younger lookups repeat both reads.
   * - Parked groups are released by level.
     - ``fault_release_on_change``: a lookup that saw filling is parked one edge
       after the slot became ready and is never released. The slot keeps a
       parked group, so it is never allocated again.
     - As on the Interface page.
   * - A pending lookup or a miss in the decision register waits while the
       parking buffer is full.
     - ``fault_park_check_at_issue``: the select stops at a full buffer, but two
       lookups behind it are already in translation and overflow it.
     - Added. The Interface page states only the select rule.
   * - Reset makes every slot empty.
     - ``fault_reset_ready``: a slot reset to ready is hit for a page whose fill
       was cut off, and a row is read before its beats were written.
     - As on the Interface page.
   * - No beat of a fetch received before a reset is sent after it.
     - ``fault_late_stray``: a stray beat reaches a slot allocated again after
       the reset and is written into the new page.
     - Stray beats are harmless only until the first allocation after the
       reset. The DMA must send none once ``fill_ready`` has risen again.
   * - The acknowledge counts only row groups that have left translation.
     - ``fault_ack_waits_stalled``: the acknowledge waits for the lookup that
       the eviction stalls, and the unit hangs.
     - As in the Specification (Late changes).
   * - Release makes the slot empty, and beats to an evicting slot are dropped.
     - ``fault_release_keeps_owner``: the DMA's beat after the acknowledge is
       written, the owner stays, and the stalled lookup returns the new data
       tagged as the old page.
     - As in the Specification (Late changes).
   * - An evicting slot cannot be allocated.
     - ``fault_allocate_evicting``: a miss takes the acknowledged slot, the
       DMA's reuse beat is taken as a fill beat, and the release empties the
       slot while it is filling.
     - Added. A miss whose pointer reaches the evicting slot waits for the
       release.
   * - An eviction of a filling slot lets the fill complete, and its beats are
       still written.
     - ``fault_drop_evicted_fill``: the DMA evicts a slot while it is still
       sending the slot's beats, and the rest of them are dropped. The slot
       never turns ready, its parked group never leaves and no acknowledge is
       sent, so the eviction never ends.
     - As in the Specification (Late changes). Beats are dropped only for a
       slot that is ready or empty, and the DMA completes every fetch it was
       sent.

The models also show the following, without a broken rule.

- An eviction of a slot that is still filling, because its fetch was still in
  the fetch port or the DMA was still sending its beats, ends as the
  Specification states. The fill completes, its parked groups are read, and
  then the acknowledge is sent.
- A block-table write with resident low to a page whose fill is still open makes
  the next lookup of that page miss and fetch it again into another slot, so a
  page can have two fetches open at once. Groups parked before the write get the
  old frame's data and later ones the new frame's. Each page has at most one
  fetch open only between block-table writes to it.
- Configuration packets still in the intake at a reset are lost, like indices.
  The host cannot tell whether such a write took effect, so it must send it
  again or read the entry back. The models' host reads the table back after a
  reset.

The top-level IR-drop finding concerns the flow and the sign-off configuration
and is not a protocol matter, so no model covers it.

Directed tests
--------------

Each counterexample becomes a directed test of the testbench at full size. The
page of token t and head h is ``{h, t[12:4]}``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Test
     - What to drive
     - What must happen
   * - ``realloc_own_lookup``
     - Look up pages 0 to 63 of head 0 in order, filling each page when it is
       fetched, so that allocations 32 to 63 replace slots 0 to 31 and the
       pointer returns to slot 0. Then look up page 0, and page 32 in the next
       cycle.
     - Page 0 is fetched into slot 0 once page 32's rows are done, and page 32
       is fetched again into slot 1. Both rows are delivered with their own
       data, and translation never stops for good.
   * - ``back_to_back_miss``
     - Send two groups of one page that is not resident in consecutive cycles,
       with different tokens.
     - Exactly one page fetch. The second lookup is parked as pending and both
       rows are delivered after the fill.
   * - ``fill_race_park``
     - Fill a slot with 63 beats, then send the 64th beat while an index of the
       page is sent in each cycle offset from -6 to +6 around it, one run per
       offset.
     - Every row is delivered. ``STATUS`` parked groups returns to 0, and the
       slot is allocated again when the pointer reaches it.
   * - ``park_full_inflight``
     - Hold back the beats of one filling page and send ``PARK_DEPTH`` + 3
       groups of it, one token per cycle, so that they are not merged.
     - ``STATUS`` parked groups never exceeds ``PARK_DEPTH``. Translation waits,
       and every row is delivered after the 64 beats.
   * - ``reset_mid_refill``
     - Let slot 3 hold page B, then allocate it to page A and reset after 20 of
       A's beats. Do not rewrite the block table. Send an index of A.
     - ``SLOT[3]`` reads empty after the reset. A is fetched again, and its row
       carries A's data only.
   * - ``stray_beats_after_reset``
     - Reset in mid-fill, then send the remaining beats of that fetch before
       any index.
     - Every such beat is dropped and sets ``ERROR`` bit 1, and no slot changes
       state. The testbench's DMA model checks that it sends no such beat once
       a new fetch has been offered.
   * - ``rewrite_pending_page``
     - While page A fills slot S with frame F0, park an index of A, write A's
       entry with resident low and frame F1, and send another index of A.
     - A second fetch of A names frame F1 and another slot. The first row
       carries F0's data, the second F1's.
   * - ``evict_stalled_ack`` (ECO revision)
     - Slot 5 is ready with page A and rows of it are queued. Send ``fill_op``
       2 for slot 5, then an index of A.
     - The lookup stalls. One acknowledge for slot 5 follows the last
       ``done_`` of its queued rows, while the lookup is still stalled.
   * - ``evict_reuse_release`` (ECO revision)
     - Continue the test above: after the acknowledge send data beats to slot
       5, then ``fill_op`` 3.
     - The beats are dropped and set ``ERROR`` bit 1. After the release
       ``SLOT[5]`` reads empty, the stalled lookup misses, A is fetched again,
       and its row carries the new fill's data.
   * - ``evict_at_pointer`` (ECO revision)
     - After a reset, evict slot 0, take the acknowledge, then send an index of
       a page that is not resident.
     - No page fetch before the release. After it the page is fetched into
       slot 0.
   * - ``evict_mid_fill`` (ECO revision)
     - Let page A miss into slot S, hold the DMA after beat 20 of 64 and park
       two more row groups of A on S. Send ``fill_op`` 2 for S and an index of
       A, then let the DMA send the remaining beats.
     - No acknowledge while S fills. The 44 beats are written, S turns ready,
       the parked rows are delivered, and then the acknowledge for S follows.
       The later index stalls and, after the release, misses and fetches A
       again.
