Specification
=============

Nudibranch-KVG gathers the key and value rows that a top-k scoring engine
selects and streams them to the dot-product arrays of its tensor-core cluster.
The accelerator holds 16 of these units, one per cluster. Each unit is a strip
with the scoring engine along its north edge, the cluster's four arrays along
its south edge and the DMA at its west end. It is built in ASAP7 for 943 ps
(1.06 GHz) as one top level, ``kvg_top``, over four copies of the hardened gather
partition ``kvg_part`` (``u_part0`` to ``u_part3``, west to east).

Every port, packet field and register, and the outcome wherever two requests
meet, is specified on the Interface page. This page describes how the unit
works inside as it is built, and derives its sizes, bounds and budgets. The
rules that the logic around the unit must keep are in the Integration notes.

Data flow
---------

You send up to four indices per cycle on the scoring link. Each names a token,
a KV head and the query heads that want the row. The unit merges duplicates,
looks up the 16-token page of each index in the block table, has the DMA fetch
the page if no slot holds it, and reads the row from the partition that holds
the page. The partition streams the row to its array as two tagged beats.
Output order is free.

Intake
   A FIFO of ``INTAKE_DEPTH`` groups absorbs the link. A transfer is written
   from the pins straight into a FIFO entry, so the entries themselves are the
   intake register. Configuration packets travel in the same FIFO.
   ``idx_ready`` comes from a register and is set only while two entries are
   free after this cycle's pop. The register is computed without
   ``idx_valid``, so it must leave room for a transfer at the coming edge and
   one at the edge after. The head group moves into the dedup window when
   every one of its distinct lanes has a candidate entry (below). The head is
   held in a register of its own, a copy of the oldest entry that is loaded
   from the entry behind it on a pop, so the window reads its group from flops
   and not through the FIFO's read select. The copy changes no cycle of the
   FIFO's behaviour at its ports.

Dedup window
   ``WINDOW_DEPTH`` entries, at most one per (token, head). Each cycle the lanes
   of the head group are first merged with one another, then compared with
   every entry, which already holds the previous cycle's insertions. A match
   ORs the mask into the entry. A lane that misses, or that matches an entry
   being handed to translation in the same cycle, takes a new entry. This
   match-and-insert is a one-cycle loop and the tightest logic of the top.

   Lane l of a group always goes to candidate entry l. The four candidates are
   the first four free entries, chosen a cycle ahead from registered state, so
   the search depends on neither the lanes nor the hand-off. A group is taken
   only when the candidate of each of its distinct lanes exists. A group may
   therefore need up to four free entries (a group that uses lane 3 needs
   four), and an entry handed off at one edge can take a lane from the second
   edge after it.

   Each entry carries a row number from 0 to 3, given when it is inserted. A
   new token takes a row number that no entry of its page holds, if one is
   left. Each cycle the window hands its oldest entry to translation, together
   with the oldest entry of the same page for each of the other row numbers, so
   a hand-off holds at most one entry per row number. An entry whose row number
   clashes with an older entry of its page waits for a later hand-off. The
   oldest entry always leaves. Handed entries leave the window at once, so a
   later duplicate starts a new entry and becomes a second row. The depth sets
   how many duplicates are merged, never the peak rate.

Translation
   One lookup per cycle in three stages. At edge 2 the window select drives the
   block-table address and the table reads the page's entry. At edge 3 the
   slot-state macro reads the owner word of the slot that the entry names. At
   edge 4 the decision register takes the outcome from the entry, the owner
   word and the slot's state flip-flops, as tabled on the Interface page. An
   empty slot is a miss whatever its owner word holds. A hit goes to the
   distributor, a pending lookup is parked, and an invalid entry drops its lanes
   and sets ``ERROR`` bit 0.

   The decision register can wait. A hit waits while its partition has no
   credit, and in a cycle in which a parked group is released, because releases
   go first. A pending lookup waits while the parking buffer is full. A miss
   waits until the slot at the allocation pointer can be allocated, the fetch
   port has a free word and the parking buffer has a free entry. It then
   allocates at one edge. It writes the block-table entry (resident, new slot,
   same frame) and the owner word, makes the slot filling, queues one page
   fetch and parks its row group.

   The lookups behind the decision register are never held in place. In every
   cycle in which the decision register waits or allocates, the lookups at
   edges 2 and 3 and a lookup selected from the window in that cycle are
   squashed and move into a three-entry replay buffer, oldest first. The
   window's select then depends on registers only, which keeps the decision
   register's wait out of the window's one-cycle loop. Replayed lookups are
   selected ahead of the window and repeat both reads, so a lookup behind a miss
   sees the allocation, a second lookup of the same page finds it pending, and
   no page is fetched twice. A miss holds both memory ports for its allocation,
   so no lookup is selected while a miss is in the decision register. A miss
   costs three lookup cycles, and every stall costs about two cycles more than a
   hold would.

   While the parking buffer is full, neither the window nor the replay buffer
   issues a lookup, and a pending lookup or a miss already in the decision
   register waits there until an entry is free.

Parking buffer
   ``PARK_DEPTH`` row groups waiting on filling slots. Each entry keeps a ready
   bit, registered from the next state of its slot. A group parked at the edge
   at which its slot turns ready is therefore marked ready at once, and the slot
   lookup stays off the hit path without a cycle of delay. A group leaves in any
   cycle in which its ready bit is set and its partition holds a credit, the
   oldest such group first, one per cycle and ahead of new hits. Release is by
   level, so a lookup that saw filling just as the last beat was written is
   parked on a ready slot and leaves in the next cycle. The buffer cannot
   deadlock the unit, because fills complete without the window or translation.

Slot manager
   Flip-flops hold each slot's state (empty, filling, ready), its accepted fill
   beats, its rows in flight and its parked groups. The slot-state macro holds
   only the owner word of slots 0 to 31. The owner page key is in bits 10:0 and
   owner valid in bit 11, and the other bits are written as zero. Rows count as
   in flight from the edge at which their row group leaves translation (to the
   distributor or the parking buffer) until the partition's ``done_`` report
   has passed two return registers. Lookups still in translation never hold a
   slot. A slot can be allocated when it is not filling and has no rows in
   flight and no parked group.

   The allocation pointer is a 5-bit counter whose bit 4 is the fill half.
   Whether the slot at the pointer is free is registered, to keep the slot
   lookup off the allocation path. The registered bit is blocked for one cycle
   after anything that could take the slot (an allocation, or a row group that
   leaves translation or is parked on it), and an event that frees the slot is
   seen a cycle late. A slot turns ready at the edge after ``done_fill_valid``
   has passed the two return registers. ``SLOT[s]`` bits 31:20 show the owner
   word while the slot is filling or ready and read zero while it is empty,
   because the owner word survives a reset.

Fill decode
   The fill port register sits at the west edge. Each beat is checked against
   its slot's state and beat count straight from that register, then dropped
   and flagged as the Interface page states, or written into the decode
   register, with ``fill_last`` on the 64th accepted beat. From there it runs
   east on the fill bus. The decode register feeds ``u_part0``, and a register
   in each channel feeds the partition east of it. Operations 2 and 3 are
   registered with their slot and carried to translation, which ignores them
   in the base revision.

Distributor
   Two register stages (edges 5 and 6). The first stage is shared by all four
   partitions. The second has one copy per partition, loaded only with that
   partition's groups, and each copy drives the request wires and ``req_valid``
   of its own partition alone, so it can be placed beside that partition. The
   top holds ``REQ_DEPTH`` credits per partition and spends one per group sent,
   and ``req_credit`` comes back through two registers. One group enters per
   cycle, a released parked group before a new hit. A hit for a partition
   without a credit waits in the decision register.

Partition
   A request queue of ``REQ_DEPTH`` groups, a current-group register, a bank
   scheduler, eight SRAM wrappers, the fill write path, the read crossbar and a
   two-entry skid buffer on ``out_``. A group that arrives while the queue and
   the current group are empty goes straight from the pins into the current
   group, and its first row into the bank address register at edge 7.
   ``req_credit`` returns a credit when a group enters the current-group
   register, so a partition holds up to ``REQ_DEPTH`` queued groups and one
   current group. The scheduler reads one beat per cycle and two beats per row,
   rows in queue order.

   A read is made only if the skid buffer can hold its beat even with no
   transfer at the next edge. Otherwise the bank address register holds with
   ``ce_in`` kept high, so the banks read the same word again. The test takes
   ``out_ready`` straight from the pin as the last term into the hold, inside
   the 535 ps budget of that path, because with a registered copy the two skid
   entries cannot keep one beat per cycle. A fill write takes the whole bank
   cycle, key and value banks alike, so a gather read due in that cycle is made
   at the next free edge.

Configuration and read-back
   A packet is a barrier. It waits at the intake head until the window is
   empty and translation is idle, with no lookup in a stage, in the decision
   register or in the replay buffer. The idle test is registered to keep it off
   the memory address paths, so a packet takes effect one cycle after the unit
   goes idle. The packet then takes one cycle on the block-table port, the
   slot-state port or the registers, and only then does the intake pass younger
   groups. A read queues its answer in the fetch port two cycles later, in
   order with page fetches. A read waits while the port is full, and any packet
   waits while the previous read's answer is on its way. Packets that have not
   taken effect when a reset comes are lost with the intake.

The block table follows the routing table of "Interfaz entre enlaces E1/T1 y una
matriz de conmutación ATM de alta velocidad" (master's thesis, CINVESTAV Unidad
Guadalajara, 2000). Its section 3.6, "Tabla de enrutado", keeps per-connection
routing bytes in an SRAM addressed by header fields, and section 3.7, "Interfaz
de la tabla de enrutado", serves lookups and updates one at a time. The updates
arrive as special in-band cells that the transmit interface recognizes (section
3.5, "Interfaz de transmisión"). Here the page key addresses the block table,
and configuration packets on the index link take the place of the update cells.
The barrier serializes them with lookups.

Page buffer
-----------

The 32 slots are numbered ``{half, index[1:0], partition[1:0]}``, so each half
spreads over all four partitions and each partition holds eight slots. New
pages are allocated only in the fill half, round robin. When the pointer passes
the last slot of a half, the halves swap, so the 16 pages allocated most
recently are never replaced while the other half is refilled. Gathers read any
ready slot in either half. The halves follow the cell memories of the receive
and transmit interfaces of the same thesis (sections 3.4.1, "Esquema general de
solución para la interfaz de recepción", and 3.5.1, "Esquema general de solución
para la interfaz de transmisión"). Each is split in two halves, one written
while the other is read.

The bank mapping of a row is given on the Interface page. It rotates the chunks
of consecutive rows across the four banks of a kind, so two things follow. A
gather beat reads one address in all four banks and un-rotates its lanes by
``token[1:0]``. A fill beat ``{v, g, c}`` puts token 4g+j into bank (c + j) mod
4 at address ``{local slot, g, j, c[2]}``, so its four words land in four
different banks and it is written in one cycle. The crossbar on each side is
therefore a four-way rotation of 128-bit lanes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Power
     - Use
   * - page buffer banks
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 32, eight per partition
     - 5 mW each
     - K0 to K3, V0 to V3
   * - block table
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 1
     - 7 mW
     - page key to ``{valid, resident, slot, frame}``
   * - slot state
     - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 1
     - 1 mW
     - owner word (page key, owner valid) of slots 0 to 31, words 32 to 63
       unused

Every macro is single-ported and sits behind a wrapper module. The kit's models
OR a write into the old word and the 64x28 ships only a stub, so the project
writes its own simulation model of each (a write replaces the word, and
``rd_out`` is unknown after a cycle with ``ce_in`` low) and names it in both
sign-off configurations. The signal pins of each macro lie on its west edge, on
M4, and the macros block M1 to M4. The Liberty views are typical only,
so they are timed with a 10% derate.

Pipeline and latency
--------------------

An index accepted into an idle unit, for a resident page in a ready slot, with
its array ready and no fill into its partition, follows this path.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Where
   * - 0
     - intake FIFO entry, the accepting edge
     - top region, between the north pins and the block table
   * - 1
     - dedup window insert
     - top region
   * - 2
     - lookup select and block-table read
     - below the block table
   * - 3
     - slot-state read
     - beside the east end of the block table
   * - 4
     - hit decision, row group register
     - top region
   * - 5
     - distributor first stage, shared by the four partitions
     - top region
   * - 6
     - distributor second stage, one copy per partition
     - at the west edge of its partition
   * - 7
     - bank address register, fed from the partition's pins
     - partition, near the bank address pins
   * - 8
     - SRAM read
     - bank
   * - 9
     - un-rotation and skid register, first beat valid on ``out<p>_``
     - south band

Four indices of one page form one row group in one partition, which starts a
row every two cycles. Row k of the group (k = 0 to 3) is valid after edge
9 + 2k, so the fourth row is valid after edge 15 and transferred at edge 16,
within the bound of the Interface page with no cycle to spare. Four resident
pages in one partition give the same figure, because lookups issue one per
cycle and the partition is the slower stage. The latency run of the testbench
counts each index to the edge after which its first beat is valid and fails it
above 15, which is this bound counted at the transfer.

Bound under load
   Under load, an index X of a resident page waits for the rows that are read
   before it. A partition reads a row every two cycles, so X's first beat is
   valid no later than edge 9 + 2R + 2E. R counts the rows read ahead of X, and
   E counts the stalls of translation that no busy partition covers. The worst
   case puts every row ahead of X in X's own partition, because rows in other
   partitions are read in parallel. The table counts R from the queue depths on
   the Interface page.

   .. list-table::
      :header-rows: 1

      * - Rows ahead of X
        - Count
        - From
      * - group being read in the partition
        - 4
        - one group of four rows
      * - groups holding the partition's credits
        - 32
        - 4 x ``REQ_DEPTH``
      * - lookups in translation when X is accepted
        - 16
        - 4 x 4, the decision register and three replay entries
      * - parked groups released ahead of new hits
        - 32
        - 4 x ``PARK_DEPTH``
      * - older indices in the window and the intake FIFO, and X's own group
        - 31
        - ``WINDOW_DEPTH`` + 4 x (``INTAKE_DEPTH`` - 1) + 3
      * - younger indices taken as companions by those lookups
        - 45
        - 3 x (``WINDOW_DEPTH`` - 1)
      * - total R
        - 160
        -

   Younger companions enter only the lookups made after X reaches the window,
   and at most ``WINDOW_DEPTH`` - 1 lookups precede X's own from then on.

   Every cycle in which the decision register waits squashes the lookups
   behind it, and their replay costs 2 cycles more than a hold. A hit that
   waits for a credit is covered, because its partition still has several
   groups queued and stays busy through the replay. A hit that waits for a
   parked group released in the same cycle is not covered. At most 43 groups
   are released ahead of X. These are the ``PARK_DEPTH`` groups parked when X is
   accepted and the groups of the 35 older lookups (4 in translation and at most
   31 for the older indices) that can be parked after. So E is at most 43, and
   X's first beat is valid within 9 + 2 x 160 + 2 x 43 = 415 cycles.

   The bound holds while every ``out<p>_ready`` is high, no fill beat is
   written into X's partition, no configuration packet is ahead of X, no lookup
   ahead of X misses and the parking buffer does not fill. Each fill beat
   written into X's partition while X waits adds one cycle, because the write
   takes the whole bank cycle. Each configuration packet ahead of X adds its
   barrier drain and one cycle for its registered idle test. A full parking
   buffer stops the lookup select until a fill completes, which the DMA sets.
   No bench run drives this worst case.

A page that misses
   A miss adds the fetch, the fill and the path from the last beat to the row.
   In an idle unit the miss is decided at edge 4 and allocates at edge 5, and
   the page fetch is valid on the fetch port after edge 5. If the DMA transfers
   the 64th beat D cycles after it accepts the fetch at edge 6, the first beat
   of the row is valid by edge 20 + D, where the last 14 edges are the fill path
   below to ``u_part3`` (17 + D for ``u_part0``). With the beats sent back to
   back, D is at least 64.

   .. list-table::
      :header-rows: 1

      * - Edge after the 64th beat
        - Stage
      * - 0
        - fill port register, the accepting edge
      * - 1
        - fill decode register
      * - 2 to 4
        - channel registers, one per channel passed (none for ``u_part0``)
      * - 5
        - partition fill input register
      * - 6
        - bank write and ``done_fill`` register
      * - 7, 8
        - return registers
      * - 9
        - slot ready in the slot manager and in the parking buffer
      * - 10, 11
        - parked group released into the distributor stages
      * - 12 to 14
        - bank address, read, first beat valid

   Under load the miss also waits for the slot at the pointer to become
   allocatable. When that slot has rows in flight, they drain within the
   partition's backlog, at most 2 x 4 x (``REQ_DEPTH`` + 1) = 72 cycles with
   ready arrays, plus the return registers and the registered free bit. When it
   is still filling, the wait ends with that fill and is set by the DMA. A miss
   also waits while the fetch port holds ``FETCH_DEPTH`` words, one cycle per
   word if the DMA takes a word every cycle, and while the parking buffer is
   full, which again only fills can end. Every miss ahead of X adds its three
   lookup cycles.

Throughput
----------

A partition reads one beat per cycle, a 512-bit key beat and a 512-bit value
beat, so it delivers one row pair every two cycles. The four partitions give two
row pairs per cycle, 2 x 2,048 bits x 1.06 GHz = 4.3 Tb/s. Translation does one
lookup per cycle and the distributor takes one group per cycle, so the peak
needs at least two rows per lookup on average.

The credit loop does not limit the rate. A credit spent by a group sent after
edge 4 comes back through the two distributor stages, the partition's
``req_credit`` register and the two return registers, and can be spent again
after edge 10. In those 6 cycles a partition reads at most 3 groups of one row,
so 3 credits would keep it busy, and ``REQ_DEPTH`` gives more than twice that.

The workload run of the testbench keeps every page resident, spreads the pages
evenly over the partitions, keeps the arrays ready and sends at least two
indices per page. It prints ``FIGURE row_pairs_per_kcycle N``, and the top's
limits require at least 1900 row pairs per thousand cycles, 95% of the peak of
2,000. The 5% covers the start and the drain of the run.

Reset
-----

The unit has one clock and one reset domain. ``rst_n`` arrives from the
accelerator's reset controller synchronous to ``clk``, so it is registered, not
synchronized. The top reset register samples it in the top region, and two
pipeline stages carry it to the partitions' ``rst_n`` pins. There is one pair
of stages for each partition, and the RTL marks them to be kept, because
synthesis would otherwise merge the four equal copies into one. The registers
that drive ``idx_ready``, ``fill_ready`` and ``fetch_valid`` also take the pin
itself, so these outputs are low after the first edge that samples ``rst_n``
low.

.. list-table::
   :header-rows: 1

   * - Edge
     - Entry (edge 1 is the first that samples ``rst_n`` low)
   * - 1
     - top reset register low, ``idx_ready``, ``fill_ready`` and ``fetch_valid`` cleared
   * - 2
     - top registers cleared, first partition stage low
   * - 3
     - second stage low, partition ``rst_n`` pins low
   * - 4
     - partition registers cleared, ``out<p>_valid`` low after this edge

.. list-table::
   :header-rows: 1

   * - Edge
     - Exit (edge E is the first that samples ``rst_n`` high)
   * - E
     - top reset register high
   * - E+1
     - top registers leave reset, first partition stage high
   * - E+2
     - partition ``rst_n`` pins high
   * - E+3
     - partition registers leave reset, port enable register set
   * - E+4
     - ``idx_ready`` and ``fill_ready`` rise, within the 8 edges allowed

The port enable register keeps the ports closed until the partitions have left
reset, so the top never sends a beat or a row group to a partition that is
still in reset, which would lose a credit.

The minimum length of 16 edges covers the longest loop that a reset must
clear, from the top to a partition and back. It takes the top reset register
(1 edge), the two stages to the partitions (2), the partition's registers (1), a
bank read launched just before them (1), the skid register (1), the two return
registers of ``done_``, ``req_credit`` and ``done_fill`` (2) and the top's
counters (1), 9 edges in all. After 9 edges every register on that loop has
been cleared behind the last transfer that was in flight, so no stale pulse can
reach a counter that has left reset. The 16 edges leave 7 for stages that
timing closure may add between the levels. Reset has no clock of its own to
wait for, since there is one clock and no divider.

Entry is not instant at the array streams. Beats already in the skid buffers
can be transferred up to edge 4, so an array can see beat 0 of a row without
beat 1. Rows of indices accepted before the reset may or may not be delivered.
Configuration packets that have not taken effect are lost with the intake. The
host cannot tell whether such a write took effect, so it must send it again or
read the entry back.

.. list-table::
   :header-rows: 1

   * - A reset clears
     - A reset keeps
   * - intake FIFO, window entries and candidates, translation stages, replay
       buffer
     - block table (``fakeram7_2048x39``)
   * - parking buffer, distributor stages, credits (``REQ_DEPTH`` each)
     - owner words in the slot-state macro
   * - slot states (all empty), beat counts, rows in flight, parked counts
     - page buffer banks
   * - allocation pointer (slot 0), fetch port, ``ERROR``, ``PENDING_SEEN``
     - data fields of intake, window, replay and parking entries, fill registers
       and skid entries, which have no reset and are never used while their
       valid bits are low
   * - request queues, bank address registers (``ce_in`` low), skid buffers
     -

Every slot is empty after a reset, so each lookup misses and the page is fetched
again, whatever the block table and the owner words still hold. The host
therefore need not rewrite the block table after a reset. The bank outputs are
unknown after a cycle without ``ce_in``, but no valid bit selects them until a new
read.

A reset abandons every fetch in flight. A stray beat of such a fetch that
arrives before the first allocation after the reset names an empty slot, so it
is dropped and sets ``ERROR`` bit 1. A later one can name a slot that is
filling again, and it is then written as a beat of the new page. The DMA must
therefore send no beat of a fetch it received before the reset once
``fill_ready`` has risen again.

Timing budgets
--------------

The period is 943 ps in ``func``. Setup uncertainty takes 28 ps, leaving 915 ps.
OCV of 5% applies to every data path, so a budget B leaves B / 1.05 of nominal
delay. A ``fakeram`` read is 218 ps from the clock in the kit's Liberty, 240 ps
with its 10% derate, and its inputs need 50 ps of setup, 55 ps derated. The
external delays are the limits' (listed in the Integration notes).

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation (ps)
     - Budget (ps)
     - After OCV (ps)
     - What follows
   * - ``idx_`` inputs to the intake FIFO entries, ``idx_ready`` to its pin
     - 943 - 28 - 380
     - 535
     - 510
     - intake entries between the north pins and the block table
   * - ``fill_``, ``fetch_`` and ``rst_n`` to the first register, and back out
     - 943 - 28 - 500
     - 415
     - 395
     - fill and fetch registers at the west edge
   * - skid register to ``out<p>_`` pins
     - 943 - 28 - 380
     - 535
     - 510
     - skid buffer in the south band, pins directly below
   * - ``out<p>_ready`` through the skid test to the bank address hold
     - 943 - 28 - 380
     - 535
     - 510
     - ``out_ready`` is the last input into the hold
   * - window select to block-table address
     - 943 - 28 - 55
     - 860
     - 819
     - window under the address end of the table
   * - block-table read to slot-state address
     - 943 - 28 - 240 - 55
     - 620
     - 590
     - slot-state macro beside the table's data end
   * - slot-state read to the decision register
     - 943 - 28 - 240
     - 675, less setup
     - 643
     - decision logic next to the slot-state macro
   * - dedup match and insert, register to register
     - 943 - 28
     - 915
     - 871
     - one-cycle loop, window placed compactly
   * - bank read through the crossbar to the skid register
     - 943 - 28 - 240
     - 675, less setup
     - 643
     - crossbar in the south band under its banks
   * - distributor second stage and fill channel registers to partition pins,
       partition pins to the return registers
     - 400 outside the partition, 943 - 28 - 400 inside
     - 515 inside the partition
     - 490
     - the top's side is a register and up to about 680 um of wire
   * - every port in ``shift``
     - 10,000 - 28 - 3,000
     - 6,972
     - 6,640
     - none

The partition's own constraints carry its port budgets. They allow 400 ps
outside for ``req_``, ``fill_``, ``done_``, ``req_credit``, ``done_fill_`` and
its ``rst_n``. For ``out_`` and ``out_ready`` they allow 410 ps, the top's 380 ps
plus the port buffer in the south band and its stub to the partition pin (about
30 ps, design review finding 25). That leaves 505 ps inside, from the skid
register to the partition's pins and from ``out_ready`` to the hold. Scan pins
get 600 ps outside, the top's 500 ps plus 100 ps of wire to the north edge.
SLVT cells are limited to 35% of the cells at each level, and LVT is
unrestricted.

Floorplan
---------

The die is a strip of 1,068.336 x 147.96 um (7.2:1), 548 rows of 0.27 um
high, 158,071 um2 against the outline goal of 164,000 um2. The top region is at
the west end, and the partitions follow in a row, each 210.816 x 145.8 um, all
placed R0 and reaching the north edge. They stand on a south port band of
eight rows (2.16 um, on the M2 and M4 track grids), which holds a BUFx2 for
every array stream port, in two staggered rows under each partition, since the
pins are 0.2 um apart. Every other top port also has a buffer beside its pin.
The partitions' side pins are on their west edges, facing the top region or a
channel. The partition width follows from the synthesized netlist (Sizes and
margins).

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Holds
   * - top region
     - 0 to 190.08
     - port registers, intake, window, translation, parking, slot manager,
       distributor, configuration, both top macros
   * - ``u_part0``
     - 190.08 to 400.896
     -
   * - channel 1
     - 400.896 to 412.56
     - fill, distributor and reset stages for ``u_part1``, repeaters
   * - ``u_part1``
     - 412.56 to 623.376
     -
   * - channel 2
     - 623.376 to 635.04
     - fill, distributor and reset stages for ``u_part2``, repeaters
   * - ``u_part2``
     - 635.04 to 845.856
     -
   * - channel 3
     - 845.856 to 857.52
     - fill, distributor and reset stages for ``u_part3``, repeaters
   * - ``u_part3``
     - 857.52 to 1,068.336
     -

Top region
   The block table lies along the strip in R90, from x = 2.816 to 169.416 um,
   with its north edge 16.12 um below the die edge. That band is meant for the
   intake entries, right under the ``idx_`` pins, and the first placement put
   them partly there and partly just south of the table. Turned this way the
   table's pins face south, its address pins lie at its west end and its read
   data at its east end. The kit's abstract carries those pins as 24 nm M4
   squares, which no M4 wire or V4 via reaches once they face south, so the
   flow reads a copy with each signal pin on M5 (see Integration). The table's
   x position puts every pin on an M5 track. The slot-state macro stands
   upright (R0) 4.32 um east of the table, by the read data, with its M4 pins
   facing west into that gap, and the window, translation and decision logic
   lie below both. The fill, fetch and reset port registers sit in a column at the
   west edge. All top port registers are in this region, so they share one
   branch of the clock tree.

Distributor and fill bus
   The distributor's first stage and the return registers of ``req_credit``,
   ``done_`` and ``done_fill`` serve all four partitions. The first placement
   put them at the east side of the top region, where the second stage, then
   shared, drove the request wires up to about 680 um east to ``u_part3``. The
   completions still come back as far. The second stage now has one copy per
   partition, so each copy can be placed by its own partition. The fill bus
   runs east on M6 over the partitions, with one register in each channel that
   feeds the partition east of it.

Channel stages
   The flow places the stages that feed each partition in the channel west of
   it before global placement, and fixes them (``flow/kvg_top.channels.tcl``).
   For ``u_part0`` that channel is the east strip of the top region, of the
   same width. Each stage's cells stand in bit order. The distributor's far
   stage and the reset stage stand at their pins' height. The fill stage is
   spread over the north 86 um (60 to 145.8 um), about six wires a micron,
   because the partition's ``fill_`` pins lie 0.1 um apart and M6 gives global
   routing about 7.5 tracks a micron there (run record Top global route). Each
   fill stage drives its pin through a short vertical wire in the channel, and
   the bus runs straight on M6 from one channel to the next. A BUFx8 repeater
   stands in each channel that a net passes between the top region and a far
   stage, and on each return from ``u_part1`` to ``u_part3``, starting at the
   partition pin.

Partition
   The eight banks stand in one row across the middle of the partition, in
   facing pairs (K0 with K1, K2 with K3, V0 with V1, V2 with V3). In each pair
   the west bank is placed MY and the east bank R0, so their pin edges face a
   shared logic channel, and the back edges of neighbouring pairs are 2 um
   apart. Do not use MX or R180, because the read pins are the lower 37 um of
   each pin edge and must stay next to the south band. The key banks fill the
   west half and the value banks the east half, and the ``out_key`` and
   ``out_value`` pins follow in lane order below them, so no crossbar wire
   crosses the middle of the partition. A west band between the west edge and
   K0 takes the side pins. The west band and the four pair channels share
   equally the width that the banks leave, 13.392 um each. The bank row is
   centred in the height, on the 2.16 um grid. The first placement left the
   fill input register and the write rotation in the west band beside the
   ``fill_`` pins, and band fences for them were dropped (run record Partition
   band fences).

   .. list-table::
      :header-rows: 1

      * - y (um)
        - Band
        - Holds
      * - 115.24 to 144.72
        - north band, 29.5 um
        - rotated fill lanes on their way to the pair channels
      * - 30.24 to 114.24
        - bank row, 84 um, with 1 um keep-outs above and below
        - banks, west band, pair channels
      * - 1.08 to 29.24
        - south band, 28.2 um
        - read crossbar, skid buffer, output registers
      * - 0 to 1.08, 144.72 to 145.8
        - core margin
        -

   The banks block M1 to M4 and M5 runs north to south, so horizontal wiring in
   a partition exists only in the bands. The south band has 28.16 / 0.048 = 586
   M4 tracks and 28.16 / 0.27 x 6 = 625 signal tracks on M2 (six per cell row),
   about 1,210 in all. The key crossbar's worst cut lies between its two pairs.
   There the outputs of two banks (256 wires) cross once in each direction to
   reach the lanes on the other side, 512 wires, 42% of the band's tracks. The
   request and completion wires from the lower half of the west edge add up to
   76 near that cut. If the router keeps M2 for pin access, the crossbar alone
   takes 87% of M4. The value crossbar is the same. The north band (29.48 um,
   about 1,270 tracks) carries the 512 rotated fill lanes, 40%. Judge the band
   heights on the global-route congestion map of the partition, which has not
   been made yet.

Pins by edge
   .. list-table::
      :header-rows: 1

      * - Edge
        - Pins
        - Layer
      * - die north, above the top region
        - ``idx_`` (99)
        - M5
      * - die north, the 6 um west of each partition
        - ``scan_in`` and ``scan_out`` of that partition's chains (8)
        - M5
      * - die west, upper 115 um
        - ``fill_`` (527)
        - M6
      * - die west, lower 27 um
        - ``fetch_`` (57), ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
          ``scan_out`` of chains 16 to 19 (68 in all)
        - M4
      * - die south, under each partition
        - ``out<p>_`` (1,050), exactly at the partition's own ``out_`` pins
        - M5
      * - partition west, north half
        - ``fill_`` (523)
        - M4
      * - partition west, middle 4 um
        - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (11)
        - M4
      * - partition west, south half
        - ``req_``, ``req_credit``, ``done_``, ``done_fill_`` (76)
        - M4
      * - partition south
        - ``out_key`` lanes under the key half, ``out_value`` under the value
          half, ``out_tag``, ``out_valid`` and ``out_ready`` in the middle 6 um
        - M5

Layers
   Partitions route signals on M1 to M5 and the top on M1 to M7. M8 and M9 carry
   power only.

   .. list-table::
      :header-rows: 1

      * - Layer
        - Direction
        - Pitch (um)
        - In a partition
        - At the top
      * - M1, M2
        - vertical, horizontal
        - 0.036
        - cells, supply rails
        - cells, supply rails
      * - M3
        - vertical
        - 0.036
        - signals
        - signals
      * - M4
        - horizontal
        - 0.048
        - signals, west-edge pins
        - signals, west pins
      * - M5
        - vertical
        - 0.048
        - signals over the banks, supply straps and pins, south pins
        - signals, north and south pins, supply straps
      * - M6
        - horizontal
        - 0.064
        -
        - fill bus, distributor, fill pins, supply straps
      * - M7
        - vertical
        - 0.064
        -
        - signals, supply straps
      * - M8, M9
        - horizontal, vertical
        - 0.080
        -
        - power mesh

Sizes and margins
-----------------

Partition area
   The utilization at the start of placement is 44% in each partition, counting
   the banks, over the core (the die less a 1.08 um margin on each side, so
   143.64 um high). The eight banks take 8 x 16.72 x 84 = 11,236 um2. The
   floorplan script sizes the core from the synthesized netlist. With A um2 of
   cells, the core is (11,236 + A) / (0.44 x 143.64) wide, on the 0.432 um
   grid, and the partition is 2.16 um wider. The first synthesis gave 14,712
   cells of 1,955.8 um2 (0.133 um2 per cell), so the core is 208.656 um at
   44.01% and the partition 210.816 x 145.8 um. The architecture's 230 um
   rested on the estimate of 24,000 cells. After the scan swap and repair the
   partition has 15,701 cells of 2,350.5 um2, 45.33% (run record Partition
   placement). Each 100 um2 of cells adds 1.6 um to the partition and 6.3 um to
   the strip.

Strip length
   190.08 + 4 x 210.816 + 3 x 11.664 = 1,068.336 um.

Top region
   The block table (166.6 um), the 4.32 um gap, the upright slot-state macro
   (14.63 um) and about 1.7 um at each end, since the pair is centred, make
   190.08 um. The region's length is set by the table, not by the logic. After
   repair the top has 5,324 um2 of cells, about 18% of the free area of the
   region and the channels.

Channels between partitions
   Each channel is 11.664 um, under the requirement's 12 um. It holds the
   523-bit fill bus register of the partition east of it, about 200 um2 or 12%
   of its area, and the drops from M6 to the partition's M4 pins.

Pair channels and west band
   The banks and gaps leave 208.656 - 8 x 16.72 - 3 x 2 - 1 = 67.9 um, so the
   west band and each pair channel get 13.392 um (on the 0.432 um grid). At the
   south end of a pair channel the read outputs of both banks, 256 wires, turn
   south. M3 and M5 give 1 / 0.036 + 1 / 0.048 = 48.6 vertical tracks per um,
   so 256 wires need 5.3 um at full use and 10.5 um at half, which is the
   smallest pair channel to accept. The west band holds the fill input register
   and the write rotation, and about 320 fill wires from pins beside K0 turn
   north in it, which needs about 13 um at half of M3 and M5. This margin is
   thin, and it is judged at the first global route.

Pin density
   .. list-table::
      :header-rows: 1

      * - Edge
        - Pins
        - Length (um)
        - Layer, pitch (um)
        - Tracks
        - Tracks per pin
      * - die north, top region
        - 99
        - 180
        - M5, 0.048
        - 3,750
        - 38
      * - die north, west of each partition
        - 8
        - 6
        - M5, 0.048
        - 125
        - 16
      * - die west, ``fill_``
        - 527
        - 114.8
        - M6, 0.064
        - 1,794
        - 3.4
      * - die west, the rest
        - 68
        - 26.9
        - M4, 0.048
        - 561
        - 8.2
      * - die south, one partition
        - 1,050
        - 208.7
        - M5, 0.048
        - 4,347
        - 4.1
      * - partition west, ``fill_``
        - 523
        - 69.8
        - M4, 0.048
        - 1,454
        - 2.8
      * - partition west, requests and completions
        - 76
        - 69.8
        - M4, 0.048
        - 1,454
        - 19

   Over ``u_part0`` the top's M6 carries the fill bus, the shared request wires
   and the return wires of the three partitions beyond, about 620 wires on
   2,278 tracks (27%), before the M6 supply straps take their share.

Cell count
   The requirements estimate 16,000 cells and 2 macros for the top and 24,000
   cells and 8 macros for each partition, 112,000 cells and 34 macros in all.
   The first runs of the flow give the counts below, at SS with scan flops and
   repair buffers and without tap cells. The partition's figures are in the run
   record Partition placement. The top's come from its first run through
   repair, which has no run record yet.

   .. list-table::
      :header-rows: 1

      * - Level
        - Estimate
        - Synthesis
        - After placement and repair
      * - ``kvg_part``, each
        - 24,000
        - 14,712
        - 15,701
      * - ``kvg_top``, without partitions
        - 16,000
        - 29,292
        - 36,862
      * - unit
        - 112,000
        - 88,140
        - 99,666

   The partition comes in under its estimate. Its largest units are the skid
   buffer (5,293 cells), the crossbar (3,656), the fill path (2,652) and the
   request queue (2,478). The top exceeds its estimate, mainly in the dedup
   window, which has 10,312 cells after synthesis and 13,300 after repair at a
   depth of 16, against 5,000 estimated. The slot manager (6,102 after repair),
   the fill port and bus (5,656, of which 2,634 flops) and the parking buffer
   (2,860) make most of the rest.

   ``WINDOW_DEPTH`` stays 16 for now. The unit total is then 11% under 112,000,
   and no trial synthesis at another depth is on record yet. The depth may be
   set anywhere from 8 to 32 to come nearest the total.

Clocking, scan and clock gating
-------------------------------

``clk`` enters at the west edge and drives one tree. The top's tree reaches its
own registers, the channel registers and each partition's ``clk`` pin. Each
partition builds its own tree in its own run, and the top balances against the
insertion delay in the partition's Liberty view. The SRAM clock pins join the
register tree, because the tool's separate macro tree skews them against the
flops. The port registers of the top share one branch in the top region, which
keeps their skew within sign-off's limit at FF.

Clock gates are ICG cells behind a wrapper module, with ``scan_en`` on their test
enable, so every gate is open in shift. The skid entries, the fill registers
(port, decode, channel and partition input), the window entries and the
entries of the intake FIFO and the fetch port are gated.

Scan is full. After synthesis every flop is swapped to a scan flop in the
database, and the project's own script stitches the chains by location. Each
partition has four chains and the top four, numbered as on the Interface page,
and the chains of a level are balanced to within one flop. Shift runs at 10 ns.
In the first placement runs a partition chain holds 822 flops and a top chain
about 1,500, so a full load of the top's chains takes about 1,500 shift cycles.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. At the typical corner's 0.7 V the shares are:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop at 0.7 V
     - Measured from
   * - ``kvg_part``
     - 0.5%
     - 3.5 mV
     - its M5 supply pins to its cells and banks
   * - ``kvg_top``
     - 2.5%
     - 17.5 mV
     - the bump feed points to the partitions' M5 pins and the top's own cells
   * - total
     - 3%
     - 21 mV
     -

The partition's banks draw 8 x 5 = 40 mW in 0.0307 mm2, 1.3 W/mm2 from the
macros alone, and the four partitions carry 160 of the unit's 168 mW of macro
power. The top therefore takes the larger share, since all that current crosses
its mesh.

A partition's grid has M1 and M2 rails and M5 straps, which cross the banks and
land on the banks' M4 supply stripes. The straps end as the partition's supply
pins. The top has the same rails and M5 straps in its own region and channels,
and straps on M6 and M7 under an M8 and M9 mesh over the whole strip. Via arrays
join each layer to the next down to every M5 strap of both levels. The strap
pitches are confirmed at the first IR run.

Each rail has bumps on a 50 um grid over the strip, the two rails' grids offset
by half a pitch. Each bump feeds the mesh at every crossing of its rail's M8 and
M9 straps under its 16 um pad, at least four points, because one feed point per
bump alone reads about 2% at the top. The power-grid script writes the feed
points into the top's sign-off configuration.

The top's analysis draws each partition's full power (its 40 mW of banks, its
logic and its clock) at the partition's M5 supply pins. Sign-off takes a
hardened block's power from that block's own run, and its levels check fails
when that run has not passed, so a top analysis without the partitions' current
cannot pass. The top's configuration must never set a power for ``kvg_part``.

Late changes
------------

Both late changes are ECOs on the routed top after netlist freeze, each within
200 added or moved cells. Their revisions as built are described in ECO
revisions below. Macros, pins, floorplan and clock tree stay as they
are, and new flops join existing clock leaves and scan chains. The ECO revision,
which carries both changes, reads 1 in ``IDENT`` bits 31:24. The base revision
provides the following.

.. list-table::
   :header-rows: 1

   * - Change
     - In the base revision
   * - eviction stall
     - fill operations 2 and 3 reach translation from the fill decode register,
       the per-slot condition "no rows in flight and no parked group" exists as a
       signal, the fetch port's words already carry ``fetch_kind``
   * - pending-fill flag
     - the pending outcome exists at the decision register, and address 0x002
       reads 0 like every unused address
   * - both
     - 10 spare scan flops and 60 spare gates (12 each of two-input NAND and
       NOR and inverters, 6 each of AOI21, OAI21, AO22 and AOI22), inputs tied
       low, placed after global placement in a band below the two translation
       macros. The flops are on the ungated ``clk`` net and are stitched into
       the top's chains.

Eviction
   Fill operation 2 starts the eviction of slot S and operation 3 releases it.
   The ECO revision holds one evicting slot.

   - A lookup stalls translation in the decision register until the release
     when its outcome on S is a hit or pending, by the rule of Eviction stall
     (eco2) in ECO revisions below. Like every wait there, it squashes the
     lookups behind it into the replay buffer.
   - One acknowledge (``fetch_kind`` 2, ``fetch_slot`` S) is queued once S has
     no rows in flight and no parked group, counting only row groups that have
     left translation. The stalled lookup is still in translation, so it never
     blocks the acknowledge.
   - An eviction does not change how data beats are taken. A ready slot, the
     normal case, takes none, so beats to S are dropped and set ``ERROR`` bit 1.
     If S is still filling when the eviction arrives, because its fetch was still
     in the fetch port, its fill completes as usual, its parked groups are read,
     and then the acknowledge follows.
   - An evicting slot cannot be allocated. A miss whose pointer reaches S waits
     for the release.
   - Release makes S empty. The stalled lookup repeats its reads, misses and
     allocates a slot, and the page is fetched again.
   - The release never waits for a configuration packet, which would queue behind
     the stalled lookup.
   - A second eviction before the release, and a release of a slot that is not
     evicting, are ignored.

Pending-fill flag
   ``PENDING_SEEN`` bit 0 is set on every pending outcome and cleared by a
   configuration write to 0x002. Read-back returns it. The barrier orders the
   clear against lookups.

ECO revisions
-------------

The late changes are built as two revisions, each a patch of the frozen RTL.
Revision ``eco1`` adds the pending-fill flag to the base revision, and revision
``eco2`` adds the eviction stall to ``eco1``. The Interface page (ECO revisions)
states what you see at the pins in each. This section describes how they are
built. Neither revision changes the partition, the memories or any clock gate,
and every flop that they add is a plain flop on the ungated ``clk`` net.

Pending-fill flag (eco1)
   ``PENDING_SEEN`` is one flop in the configuration block, next to ``ERROR``.
   It is set in every cycle in which the decision register holds a lookup with
   the pending outcome, so a pending lookup that waits for a parking entry, or
   stalls in ``eco2``, sets it as well. A register write to 0x002 clears it when
   the packet takes effect. The set and the clear never meet, because a packet
   takes effect only while translation is idle. The read-back decodes 0x002
   next to the other register addresses. ``IDENT`` bits 31:24 read 1.

Eviction stall (eco2)
   The fill port takes evictions and releases at its port register, and
   translation, the slot manager and the configuration block act on them. The
   eviction is held in three registers of the fill port. Two of them exist in
   the base revision, where translation ignores them, and only their next-state
   logic changes.

   .. list-table::
      :header-rows: 1

      * - Register
        - Base revision
        - ``eco2``
      * - ``evict_open``
        - not present
        - an eviction is open, from edge E+1 until the release takes effect
      * - ``evict_valid``
        - one-cycle pulse after an evict operation
        - the eviction waits for its acknowledge, from edge E+1 until the
          acknowledge is queued
      * - ``operation_slot``
        - slot of the last fill port operation
        - slot S of the open eviction, loaded only when an eviction is taken
      * - ``release_valid``
        - one-cycle pulse after a release operation
        - unchanged, and still unused

   An evict operation in the port register is taken when ``evict_open`` is low.
   It sets ``evict_open`` and ``evict_valid`` and loads S at the next edge.

   From then on the decision register compares the slot of its lookup with S.
   A hit or a pending lookup on S waits there while ``evict_open`` is high, like
   any other wait, so the lookups behind it are squashed into the replay buffer
   and repeat their reads. It is not offered to the distributor and not parked.
   A miss also waits while the allocation pointer equals S. Both compares take
   registers only, so they stay off the memory address paths.

   The acknowledge needs S to be idle, with no row group in flight and none
   parked. The slot manager already gives that for every slot
   (``slot_idle``), for allocation, and a filling slot is never idle, because
   it always has the parked group of the miss that allocated it. In every cycle
   in which ``evict_valid`` is high, ``evict_free`` registers the idle bit of
   S. The acknowledge is due (``evict_ready``) in a cycle in which
   ``evict_valid`` and ``evict_free`` are high and neither of these signals
   is.

   .. list-table::
      :header-rows: 1

      * - Signal
        - Cycle
      * - ``answer_valid``
        - a read-back answer is queued
      * - ``capture``
        - the read data of a packet is taken

   The acknowledge is queued while it is due and the fetch port is not full
   (``fetch_full``), and it clears ``evict_valid``. While it is due, no
   configuration packet takes effect and translation allocates no slot, so it
   never meets a page fetch or the room that a read has found for its answer.
   ``evict_ready`` takes registers only, so the allocation and the packet logic
   wait for it off their long paths into the fetch port, and the port's full
   flag passes one gate to the acknowledge.

   The test result is one cycle old when the acknowledge uses it. While the
   eviction waits, no row group joins S, because a hit or pending lookup on S
   stalls and S is not allocated, so the counts only fall and a slot found idle
   stays idle. The test is a 32-way select of one bit by S, which is a
   register, so it stays off the read-back path.

   A release operation in the port register is taken when ``evict_open`` is
   high, ``evict_valid`` is low and its slot equals S (``release_take``). At the
   next edge the slot manager makes S empty, ``evict_open`` falls, and a lookup
   stalled on S in the decision register is turned into a miss. The slot manager
   finds S through its decode of the port register's slot, the one that already
   counts beats. Turning the stalled lookup into a miss gives the same result as
   repeating its reads. Its block-table entry cannot have changed while it
   waited, because an allocation needs the decision register and a configuration
   packet needs translation idle, and S is now empty. The release is taken at
   the port register, so it never waits for anything, and an eviction right
   behind it finds ``evict_open`` low. The slot manager clears only the state of
   S and leaves its beat count, which the next allocation resets.

   A lookup whose outcome is registered at the edge at which S becomes empty has
   read the ready bit of S before it was cleared. Its hit is therefore turned
   into a miss while ``release_take`` is high and the slot of its entry equals
   S. Every lookup decided at that edge or later thus misses on S, and no row
   leaves S after the acknowledge. The term is a 5-bit compare of the entry's
   slot with S, both taken from registers, and two gates, so ``release_take``
   passes only those two gates. The pending outcome needs no such term, because
   S is never filling when it is released.

   The decision register first sees the eviction in the cycle after edge E+1.
   A row group that leaves translation at edge E+1 therefore counts in flight,
   and a miss can still allocate S at that edge. The first test of S reads the
   counts after edge E+1, so they already hold every row group that the stall
   lets through, and the first acknowledge can be queued at edge E+3.

Sizes
   ``eco1`` adds one flop and ``eco2`` two (``evict_open`` and
   ``evict_free``). The spare flops placed for the late changes number 10. The
   patched RTL is synthesized with the top's own script by ``make eco-synth``
   for the equivalence check of the final netlist, and ``make eco-cells``
   counts the cells of each unit against the synthesis it builds on. The table
   gives the counts of ``make eco-cells`` for each revision with the patches of
   commit 42e80af.

   .. list-table::
      :header-rows: 1

      * - Unit
        - ``eco1`` against base
        - ``eco2`` against ``eco1``
      * - configuration
        - +8, one flop
        - +56, one flop
      * - distributor
        - +1
        - 0
      * - fill port
        - 0
        - 0, one flop
      * - slot manager
        - 0
        - +38
      * - translation
        - -27
        - +133
      * - top level glue
        - 0
        - -30
      * - total
        - -18
        - +197

   A new synthesis maps a changed unit afresh, and even a unit that the patch
   leaves alone can move, as translation does in ``eco1``. These figures
   therefore say little about what the ECO on the routed database adds, which
   its sign-off counts against the goal of 200 cells. The function added by
   ``eco2`` is smaller. It is one gate and one decode term for the ready bit of
   each of the 32 slots, four 5-bit compares with S, the two gates that turn a
   hit on S into a miss at the release, the select of S's idle bit and its
   register, the acknowledge, the waits of the allocation and of packets for
   it, the fetch port's word select and the next-state logic of the three
   eviction registers.

Building a revision
   The patches are in ``eco/<revision>/``. ``rtl.patch`` changes the RTL and
   ``tb.patch``, where present, changes the testbench and its reference model.
   Each applies to the sources as the previous revision leaves them, so
   ``eco2`` is built from the base revision through both ``eco1`` patches.
   A file ``runs`` beside them lists the testbench runs that the revision adds,
   in the form of ``SIM_RUNS``.

   A revision's sign-off bench has room for twelve runs, fewer than the
   revision has, so its design file joins tests into one run with a
   comma-separated list (``+test=fill_errors,pending``). The testbench runs the
   tests of a list in turn. Before each later test it resets the unit through
   its own reset path and restores the default settings, and that test
   continues on the random numbers of the run's seed. An error in any test, or
   an unknown name, fails the run.

   .. list-table::
      :header-rows: 1

      * - Target
        - What it does
      * - ``make eco-rtl REV=eco1``
        - copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco/eco1`` and
          applies the patches, and fails if one does not apply
      * - ``make eco-sim REV=eco1``
        - builds the testbench on the patched copy and runs ``SIM_RUNS`` and the
          revision's own runs, with the rules of ``make sim``
      * - ``make eco-synth REV=eco1``
        - synthesizes ``kvg_top`` from the patched RTL with ``flow/synth.tcl``
          into ``build/eco/eco1/1_synth.v``
      * - ``make eco-smoke REV=eco1``
        - applies the RTL patches alone and ``eco/smoke.patch``, which gives the
          reference model the new ``IDENT`` and leaves ``PENDING_SEEN``
          unchecked, and runs ``SIM_RUNS`` on that copy
      * - ``make eco-cells REV=eco1``
        - lists the synthesized cells of each unit against the base synthesis
          in ``build/kvg_top/1_synth.v``, and for ``eco2`` also against the
          synthesis of ``eco1``
      * - ``make eco-patch REV=eco1``
        - derives the gate-level patch on the previous revision's netlist (the
          base synthesis for ``eco1``) and proves the patched netlist equal to
          the revision's synthesis, in ``build/eco/eco1_netlist``

   The revisions' messages model is part of ``make model`` (Protocol models).

Protocol models
---------------

The slot protocol is a main job of this unit, so it is model-checked in two
Murphi models that ``make model`` runs outside CI. The messages model covers
the DMA's fetches, data beats, evictions and releases and a reset, and treats a
message that a state does not expect as an error. The pipeline model follows
translation cycle by cycle with the block table, the slot states, the parking
buffer, replay and the release by level. Both check ownership, data, order and
deadlock at the smallest size at which requests collide. Each counterexample
has a directed case in a bench run, as listed in the Design review.

The models settled these rules. Each of the first three has a run that breaks
it, and the last two are behaviour that the models show.

- A pending lookup or a miss in the decision register waits while the parking
  buffer is full (Translation). Stopping only the select lets the lookups
  already in translation overflow the buffer.
- An evicting slot cannot be allocated (Eviction, ECO revision). Otherwise a
  miss takes the acknowledged slot and the DMA's reuse beat is written as fill
  data.
- The DMA sends no beat of a fetch received before a reset once ``fill_ready``
  has risen again (Reset). A late stray beat can be written into a slot that
  was allocated again.
- Configuration packets that have not taken effect at a reset are lost, and
  the host sends them again or reads the entry back (Reset).
- A block-table write with resident low to a page whose fill is still open
  makes the next lookup of that page miss and fetch it again into another slot.
  A page can then have two fetches open, and groups parked before the write get
  the old frame's data.

The pipeline model holds a waiting decision and the lookups behind it in
place and replays only after an allocation, with a two-entry replay buffer. The
RTL squashes on every wait as well, and its third replay entry takes a lookup
selected in the cycle of the squash. Both models leave out the dedup window,
with its row numbers and candidate entries. Those parts of the RTL are covered
by the testbench only.
