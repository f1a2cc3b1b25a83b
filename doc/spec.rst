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
works inside, and derives its sizes, bounds and budgets. The rules that the
logic around the unit must keep are in the Integration notes.

Data flow
---------

You send up to four indices per cycle on the scoring link. Each names a token,
a KV head and the query heads that want the row. The unit merges duplicates,
looks up the 16-token page of each index in the block table, has the DMA fetch
the page if no slot holds it, and reads the row from the partition that holds
the page. The partition streams the row to its array as two tagged beats.
Output order is free.

Intake
   A FIFO of ``INTAKE_DEPTH`` groups, the head register included, absorbs the
   link. The head register is the intake register that accepts a transfer, and
   ``idx_ready`` comes from a register. Configuration packets travel in the same
   FIFO. The head group moves into the dedup window when the window has a free
   entry for each of its valid lanes.

Dedup window
   ``WINDOW_DEPTH`` entries, at most one per (token, head). Each cycle the four
   lanes of the head group are first merged with one another, then compared with
   every entry and with the previous cycle's insertions. A match ORs the mask
   into the entry and a miss takes a free entry. This match-and-insert is a
   one-cycle loop and the tightest logic of the top. Each cycle the window
   selects its oldest entry and hands it to translation with up to three more
   entries of the same page, oldest first. Handed entries leave the window at
   once, so a later duplicate starts a new entry and becomes a second row. The
   depth sets how many duplicates are merged, never the peak rate.

Translation
   One lookup per cycle in three stages. At edge 2 the window select drives the
   block-table address and the table reads the page's entry. At edge 3 the
   slot-state macro reads the owner of the slot that the entry names. At edge 4
   the decision register takes the outcome from the owner, the entry and the
   slot's state flip-flops, as tabled on the Interface page. A hit goes to the
   distributor, a pending lookup is parked, an invalid entry drops its lanes and
   sets ``ERROR`` bit 0.

   A miss waits in the decision register until the slot at the allocation
   pointer can be allocated and the fetch port has a free word. In the next
   cycle it writes the block-table entry (resident, new slot, same frame) and the
   slot's owner, makes the slot filling, queues one page fetch and parks its row
   group. The two younger lookups in stages 2 and 3 are squashed and read both
   memories again after the writes (replay), so a second lookup of the same page
   finds it pending and no page is fetched twice. A miss costs three lookup
   cycles. While the parking buffer is full, the window select issues no lookup,
   and a pending lookup or a miss already in the decision register waits.

Parking buffer
   ``PARK_DEPTH`` row groups waiting on filling slots. A parked group leaves in
   any cycle in which its slot is ready, ahead of new hits, one group per cycle.
   Release is by level, not by the change to ready, so a lookup that saw filling
   just as the last beat was written is parked on a ready slot and leaves in the
   next cycle. The buffer cannot deadlock the unit, because fills complete
   without the window or translation.

Slot manager
   Flip-flops hold each slot's state (empty, filling, ready), its accepted fill
   beats, its rows in flight and its parked groups. The slot-state macro holds
   only the owner page key, in bits 10:0 of words 0 to 31, and the rest of each
   word is written as zero. Rows count as in flight from the cycle their row
   group leaves translation (to the distributor or the parking buffer) until the
   partition reports the row on ``done_``. Lookups still in translation never
   hold a slot. A slot can be allocated when it is not filling and has no rows
   in flight and no parked group. The allocation pointer is a 5-bit counter
   whose bit 4 is the fill half. A slot turns ready when ``done_fill_valid``
   reports its 64th beat written. ``SLOT[s]`` bit 31 (owner valid) reads 1 while
   the slot is filling or ready, because the owner word in the macro survives a
   reset.

Fill decode
   The fill port register and the fill decode register sit at the west edge. The
   decode register checks the slot's state and beat count, drops and flags beats
   as the Interface page states, marks the 64th accepted beat with
   ``fill_last``, and sends the beat east to the partition given by
   ``fill_slot[1:0]``. It also carries operations 2 and 3, with their slot, to
   translation, which ignores them in the base revision.

Distributor
   Sends each row group to the partition of its slot through two register stages
   for every partition, so the latency is the same for all four. The top holds
   ``REQ_DEPTH`` credits per partition and spends one per group sent. One group
   enters per cycle, a released parked group before a new hit. A hit for a
   partition without a credit waits in the decision register and stalls
   translation.

Partition
   A request queue of ``REQ_DEPTH`` groups, bypassed when empty, a bank
   scheduler, eight SRAM wrappers, the fill write path, the read crossbar and a
   two-entry skid buffer on ``out_``. The scheduler reads one beat per cycle and
   two beats per row, rows in queue order. When the registered ``out_ready`` is
   low, the read pipeline holds the bank address register with ``ce_in`` kept
   high, so the banks read the same word again and the two skid entries absorb
   the beats already in flight. A fill write takes the banks ahead of a gather
   read, which is repeated in the next cycle.

Configuration and read-back
   A packet is a barrier. It waits at the intake head until every older entry
   has left the window and every older lookup has left translation, then takes
   one cycle on the block-table port, the slot-state port or the registers.
   Only then does the intake pass younger groups. A read queues its answer in
   the fetch port, in order with page fetches, and waits while the port is
   full.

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
     - owner page key of slots 0 to 31, words 32 to 63 unused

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
     - intake register, the accepting edge
     - top region, below the north pins
   * - 1
     - dedup window insert
     - top region
   * - 2
     - lookup select and block-table read
     - under the west end of the block table
   * - 3
     - slot-state read
     - beside the east end of the block table
   * - 4
     - hit decision, row group register
     - top region, next to ``u_part0``
   * - 5, 6
     - distributor stages
     - top region or channels, by partition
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
row every two cycles. Row k of the group (k = 0 to 3) is valid from edge 9 + 2k,
so the fourth row is valid at edge 15, one cycle inside the 16 that the
Interface page allows. Four resident pages in one partition give the same
figure, because lookups issue one per cycle and the partition is the slower
stage.

Bound under load
   Under load, an index X waits for the rows that its partition reads before
   it. Each row takes two cycles, so X's first beat is valid no later than edge
   9 + 2R, where R counts those rows. The worst case puts every row ahead of X in
   X's own partition, because rows in other partitions are read in parallel. The
   table counts R from the queue depths on the Interface page. It holds while
   every ``out<p>_ready`` is high, no fill beat is written into X's partition,
   no configuration packet is ahead of X and no lookup ahead of X misses.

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
        - 12
        - 4 x 3 stages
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
        - 156
        -

   So X's first beat is valid within 9 + 2 x 156 = 321 cycles. Younger
   companions enter only the lookups made after X reaches the window, and at most
   ``WINDOW_DEPTH`` - 1 lookups precede X's own from then on. Each fill beat
   written into X's partition while X waits adds at most one cycle, and each
   configuration packet ahead of X adds its barrier drain.

A page that misses
   A miss adds the fetch, the fill and the path from the last beat to the row.
   In an idle unit the miss is decided at edge 4 and the page fetch leaves the
   fetch port after edge 5. If the DMA transfers the 64th beat D cycles after it
   accepts the fetch, the first beat of the row is valid by edge 22 + D, where
   the last 16 edges are the fill path below to ``u_part3``. With the beats sent
   back to back, D is at least 64.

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
        - bank write
      * - 7
        - ``done_fill`` register
      * - 8, 9
        - return stages
      * - 10
        - slot ready in the slot manager
      * - 11
        - parked group released into the distributor
      * - 12 to 16
        - distributor stages, bank address, read, first beat valid

   Under load the miss also waits for the slot at the pointer to become
   allocatable. When that slot has rows in flight, they drain within the
   partition's backlog, at most 2 x 4 x (``REQ_DEPTH`` + 1) = 72 cycles with
   ready arrays. When it is still filling, the wait ends with that fill and is set
   by the DMA. A miss also waits while the fetch port holds ``FETCH_DEPTH``
   words, one cycle per word if the DMA takes a word every cycle, and while
   the parking buffer is full, which again only fills can end. Every miss ahead
   of X adds its three replay cycles.

Throughput
----------

A partition reads one beat per cycle, a 512-bit key beat and a 512-bit value
beat, so it delivers one row pair every two cycles. The four partitions give two
row pairs per cycle, 2 x 2,048 bits x 1.06 GHz = 4.3 Tb/s. Translation does one
lookup per cycle and the distributor takes one group per cycle, so the peak
needs at least two rows per lookup on average.

The credit loop does not limit the rate. A credit spent at edge 4 returns through
the two distributor stages, the partition's queue and ``req_credit`` register
and the two return stages, and can be spent again at edge 11. In those 7 cycles
a partition consumes at most 3.5 groups of one row, so four credits would do and
``REQ_DEPTH`` gives twice that.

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
pipeline stages carry it to each partition, the second beside the partition's
west edge. The registers that drive ``idx_ready``, ``fill_ready`` and
``fetch_valid`` also take the pin itself, so these outputs are low after the
first edge that samples ``rst_n`` low.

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
     - top registers run, hold-off counter starts
   * - E+3
     - partition registers run
   * - E+4
     - ``idx_ready`` and ``fill_ready`` rise, within the 8 edges allowed

The hold-off keeps the top from sending a beat or a row group to a partition
that is still in reset, which would lose a credit.

The minimum length of 16 edges covers the longest loop that a reset must
clear, from the top to a partition and back. It takes the top reset register
(1 edge), the two stages to the partitions (2), the partition's registers (1), a
bank read launched just before them (1), the skid register (1), the two return
stages of ``done_``, ``req_credit`` and ``done_fill`` (2) and the top's counters
(1), 9 edges in all. After 9 edges every register on that loop has been cleared
behind the last transfer that was in flight, so no stale pulse can reach a
counter that has left reset. The 16 edges leave 7 for stages that timing
closure may add between the levels. Reset has no clock of its own to wait for,
since there is one clock and no divider.

Entry is not instant at the array streams. Beats already in the skid buffers
can be transferred up to edge 4, so an array can see beat 0 of a row without
beat 1. Rows of indices accepted before the reset may or may not be delivered.

.. list-table::
   :header-rows: 1

   * - A reset clears
     - A reset keeps
   * - intake FIFO, window entries, translation stages
     - block table (``fakeram7_2048x39``)
   * - parking buffer, distributor stages, credits (``REQ_DEPTH`` each)
     - owner words in the slot-state macro
   * - slot states (all empty), beat counts, rows in flight, parked counts
     - page buffer banks
   * - allocation pointer (slot 0), fetch port, ``ERROR``, ``PENDING_SEEN``
     - data fields of window entries, fill registers and skid entries, which have
       no reset and are never used while their valid bits are low
   * - request queues, bank address registers (``ce_in`` low), skid buffers
     -

Every slot is empty after a reset, so each lookup misses and the page is fetched
again, whatever the block table and the owner words still hold. The host
therefore need not rewrite the block table after a reset. The bank outputs are
unknown after a cycle without ``ce_in``, but no valid bit selects them until a new
read.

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
   * - ``idx_`` inputs to the intake register, ``idx_ready`` to its pin
     - 943 - 28 - 380
     - 535
     - 510
     - intake register below the north pins
   * - ``fill_``, ``fetch_`` and ``rst_n`` to the first register, and back out
     - 943 - 28 - 500
     - 415
     - 395
     - fill and fetch registers at the west edge
   * - skid register to ``out<p>_`` pins, ``out<p>_ready`` to its register
     - 943 - 28 - 380
     - 535
     - 510
     - skid buffer in the south band, pins directly below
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
   * - distributor stage, about 500 um of buffered M6 and M7
     - 943 - 28
     - 915
     - 871
     - stages in the channels
   * - bank read through the crossbar to the skid register
     - 943 - 28 - 240
     - 675, less setup
     - 643
     - crossbar in the south band under its banks
   * - channel registers to partition pins (``req_``, ``fill_``, ``done_``)
     - 943 - 28 - 400
     - 515 inside the partition
     - 490
     - top's side is a register and the channel wire
   * - every port in ``shift``
     - 10,000 - 28 - 3,000
     - 6,972
     - 6,640
     - none

The partition's own constraints carry its port budgets. They allow 400 ps
outside for ``req_``, ``fill_``, ``done_``, ``req_credit``, ``done_fill_`` and
its ``rst_n``, and also 400 ps for ``out_``, which is the top's 380 ps plus 20
ps for the top's wire and clock skew. So the skid register has 515 ps to the
partition's pins. SLVT cells are limited to 35% of the cells at each level, and
LVT is unrestricted.

Floorplan
---------

The die is a strip of 1146 x 145.8 um (7.9:1), 540 cell rows of 0.27 um high.
The top region is at the west end, and the partitions follow in a row, each
about 230 um wide, all placed R0 and reaching the north and south edges. The
partitions' side pins are on their west edges, facing the top region or a
channel.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Holds
   * - top region
     - 0 to 190
     - port registers, intake, window, translation, parking, slot manager, configuration, both top macros
   * - ``u_part0``
     - 190 to 420
     -
   * - channel 1
     - 420 to 432
     - fill register, distributor and return stages
   * - ``u_part1``
     - 432 to 662
     -
   * - channel 2
     - 662 to 674
     - as channel 1
   * - ``u_part2``
     - 674 to 904
     -
   * - channel 3
     - 904 to 916
     - as channel 1
   * - ``u_part3``
     - 916 to 1146
     -

Top region
   The block table lies along the north edge in R90, 166.6 um long, with its
   pins facing south. Turned this way its address pins lie at its west end and
   its read data at its east end, so the window sits under the west end, the
   slot-state macro (R90) beside the east end, and the decision logic below it,
   next to ``u_part0``. The ``idx_`` wires cross the table on M5 to the intake
   register just south of it. The fill, fetch and reset port registers sit in a
   column at the west edge. All top port registers are in this region, so they
   share one branch of the clock tree.

Distributor and fill bus
   The row group register is at the east side of the top region. The fill bus
   runs east on M6 over the partitions with a register in each channel, which
   also feeds the partition east of it. The distributor stages sit where they
   keep each hop near 500 um or less.

   .. list-table::
      :header-rows: 1

      * - Partition
        - Stage at edge 5
        - Stage at edge 6
        - Return stages
      * - ``u_part0``
        - top region
        - top region
        - top region
      * - ``u_part1``
        - top region
        - channel 1
        - channel 1, top region
      * - ``u_part2``
        - channel 1
        - channel 2
        - channel 2, channel 1
      * - ``u_part3``
        - channel 2
        - channel 3
        - channel 3, channel 2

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
   equally the width that the banks leave. The bank row is centred in the
   height, on the 2.16 um grid.

   .. list-table::
      :header-rows: 1

      * - y (um)
        - Band
        - Holds
      * - 115.24 to 144.72
        - north band, 29.5 um
        - fill input register, write rotation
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
   heights on the global-route congestion map of the partition.

Pins by edge
   .. list-table::
      :header-rows: 1

      * - Edge
        - Pins
        - Layer
      * - die north, above the top region
        - ``idx_`` (99)
        - M5
      * - die west
        - ``fill_`` (527)
        - M6
      * - die west
        - ``fetch_`` (57), ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (43)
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
   143.64 um high). The eight banks take 8 x 16.72 x 84 = 11,236 um2. With N
   cells of average area a, the partition is W = (11,236 + N a) / (0.44 x
   143.64) + 2.16 um wide. A width of 230 um leaves 0.44 x 143.64 x 227.84 -
   11,236 = 3,164 um2 for the estimated 24,000 cells, an average of 0.132 um2
   per cell. That is a plausible mix of small gates and one scan flop (0.3645
   um2 for ``SDFHx1``) in about six cells, but the real figure comes from the
   first synthesis, and the floorplan script computes W from it. Each 0.01 um2
   of average cell area adds 3.8 um to W and 15 um to the strip.

Strip length
   190 + 4 x 230 + 3 x 12 = 1,146 um.

Top region
   The block table (166.6 um), the slot-state macro in R90 (6.0 um), 2 um
   keep-outs on three sides and a west column of 11 um for the port registers
   make about 190 um. The top's 16,000 estimated cells at 0.132 um2 and its two
   macros (3,475 um2) fill about 20% of the 27,700 um2 region. The region's
   length is set by the table, not by the logic.

Channels between partitions
   Each channel is 12 um, the requirement's maximum. It holds about 700 scan
   flops (the 523-bit fill register and the distributor and return stages),
   about 255 um2 or 15% of its 1,750 um2, and the drops from M6 to the
   partition's M4 pins.

Pair channels and west band
   At 230 um the banks and gaps leave 227.84 - 8 x 16.72 - 3 x 2 - 1 = 87.1 um,
   so the west band and each pair channel get 17.28 um (on the 0.432 um grid).
   At the south end of a pair channel the read outputs of both banks, 256
   wires, turn south. M3 and M5 give 1 / 0.036 + 1 / 0.048 = 48.6 vertical
   tracks per um, so 256 wires need 5.3 um at full use and 10.5 um at half,
   which is the smallest pair channel to accept. In the west band about 320
   fill wires from pins beside K0 turn north, which needs about 13 um at half
   of M3 and M5.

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
        - 190
        - M5, 0.048
        - 3,958
        - 40
      * - die west, ``fill_``
        - 527
        - 145.8
        - M6, 0.064
        - 2,278
        - 4.3
      * - die west, the rest
        - 100
        - 145.8
        - M4, 0.048
        - 3,037
        - 30
      * - die south, one partition
        - 1,050
        - 230
        - M5, 0.048
        - 4,791
        - 4.6
      * - partition west, ``fill_``
        - 523
        - 70
        - M4, 0.048
        - 1,454
        - 2.8
      * - partition west, requests and completions
        - 76
        - 70
        - M4, 0.048
        - 1,454
        - 19

   Over ``u_part0`` the top's M6 carries the fill bus and the request and return
   wires of the three partitions beyond, about 750 wires on 2,278 tracks (33%),
   before the M6 supply straps take their share.

Cell count
   The estimates are 16,000 cells and 2 macros for the top and 24,000 cells and
   8 macros for each partition, 112,000 cells and 34 macros in all. Set
   ``WINDOW_DEPTH`` within 8 to 32 after the first synthesis, to come nearest
   that total.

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
enable, so every gate is open in shift. Gate the skid entries, the fill
registers (port, decode, channel and partition input), the window entries and
the entries of the intake FIFO and the fetch port.

Scan is full. After synthesis every flop is swapped to a scan flop in the
database, and the project's own script stitches the chains by location. Each
partition has four chains and the top four, numbered as on the Interface page,
and the chains of a level are balanced to within one flop. Shift runs at 10 ns.
The chain length comes from the first synthesis.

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
     - 0.75%
     - 5.25 mV
     - its M5 supply pins to its cells and banks
   * - ``kvg_top``
     - 2.25%
     - 15.75 mV
     - the bump feed points to the partitions' M5 pins and the top's own cells
   * - total
     - 3%
     - 21 mV
     -

The partition's banks draw 8 x 5 = 40 mW in 0.0335 mm2, 1.2 W/mm2 from the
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
200 added or moved cells. Macros, pins, floorplan and clock tree stay as they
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
     - the pending outcome exists at the decision register, address 0x002 is
       decoded and reads 0
   * - both
     - 16 spare scan flops and 128 spare gates (two-input NAND and NOR, AOI and
       OAI, inverters), inputs tied, placed near translation after global
       placement, the flops on ungated clock leaves and on the top's chains

Eviction
   Fill operation 2 starts the eviction of slot S and operation 3 releases it.
   The ECO revision holds one evicting slot.

   - A lookup whose block-table entry names S stalls translation in the
     decision register until the release.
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

Protocol models
---------------

The slot protocol is a main job of this unit, so it is model-checked in two
Murphi models that ``make model`` runs outside CI. The messages model covers
the DMA's fetches, data beats, evictions and releases and a reset, and treats a
message that a state does not expect as an error. The pipeline model follows
translation cycle by cycle with the block table, the slot states, the parking
buffer, replay and the release by level, and only the stalls and bypasses given
on this page. Both check ownership, data, order and deadlock at the smallest
size at which requests collide. Each counterexample becomes a bench run.
