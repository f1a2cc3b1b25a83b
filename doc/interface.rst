Interface
=========

This page specifies what you see at the pins of ``kvg_top`` and of its gather
partition ``kvg_part``: every port, every packet and register field, and the
outcome wherever two requests can meet on one address or resource. A testbench
can be written from this page alone. Sizes derived from it are in the
specification.

Conventions
-----------

Every port is synchronous to the rising edge of ``clk``. A transfer on a
valid/ready link completes at an edge where both valid and ready are high. A
sender must hold its fields stable while valid is high and ready is low, and must
not withdraw valid before the transfer. Unused and reserved input bits should be
driven to zero and are ignored. Reserved output bits read as zero.

A page key is the 11-bit value ``{head[1:0], token[12:4]}``. A slot number is
the 5-bit value ``{half, index[1:0], partition[1:0]}``. A local slot inside a
partition is ``{half, index[1:0]}``.

Design parameters
-----------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``WINDOW_DEPTH``
     - 16
     - dedup window entries
   * - ``INTAKE_DEPTH``
     - 4
     - index groups buffered by the intake FIFO, its input register included
   * - ``PARK_DEPTH``
     - 8
     - row groups held by the parking buffer
   * - ``REQ_DEPTH``
     - 8
     - row groups held by each partition's request queue (credits)
   * - ``FETCH_DEPTH``
     - 4
     - entries of the fetch port's output FIFO

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock, 943 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs
   * - ``idx_valid``
     - in
     - 1
     - index link transfer request
   * - ``idx_ready``
     - out
     - 1
     - index link can accept, driven from a register
   * - ``idx_config``
     - in
     - 1
     - the transfer is a configuration packet, not an index group
   * - ``idx_data``
     - in
     - 96
     - four index lanes, or one configuration packet
   * - ``fill_valid``
     - in
     - 1
     - fill port transfer request
   * - ``fill_ready``
     - out
     - 1
     - high whenever the unit is out of reset
   * - ``fill_op``
     - in
     - 2
     - fill operation
   * - ``fill_slot``
     - in
     - 5
     - slot number
   * - ``fill_beat``
     - in
     - 6
     - ``{value, group[1:0], chunk[2:0]}``
   * - ``fill_data``
     - in
     - 512
     - one column of a page
   * - ``fetch_valid``
     - out
     - 1
     - fetch port transfer request
   * - ``fetch_ready``
     - in
     - 1
     - the DMA accepts the fetch port word
   * - ``fetch_kind``
     - out
     - 2
     - answer kind
   * - ``fetch_slot``
     - out
     - 5
     - slot number (page fetch, eviction acknowledge)
   * - ``fetch_tag``
     - out
     - 8
     - tag of the configuration packet (read-back)
   * - ``fetch_data``
     - out
     - 40
     - frame (page fetch) or read data (read-back)
   * - ``out<p>_valid``
     - out
     - 1
     - beat valid on array stream p (p = 0 to 3)
   * - ``out<p>_ready``
     - in
     - 1
     - array p accepts the beat
   * - ``out<p>_key``
     - out
     - 512
     - 64 FP8 key elements
   * - ``out<p>_value``
     - out
     - 512
     - 64 FP8 value elements
   * - ``out<p>_tag``
     - out
     - 24
     - ``{beat, mask[7:0], head[1:0], token[12:0]}``

Scan chains 4p to 4p+3 run through partition p (``u_part<p>``), and chains 16
to 19 through the top's own registers. In functional mode ``scan_en`` must be
low.

Index link
----------

With ``idx_config`` low, a transfer carries four lanes. Lane i occupies
``idx_data[24*i+23 : 24*i]``.

.. list-table::
   :header-rows: 1

   * - Bits of a lane
     - Field
   * - 12:0
     - token
   * - 14:13
     - KV head
   * - 22:15
     - query-head mask
   * - 23
     - lane valid

A lane with its valid bit low, or with a mask of zero, carries nothing. A group
may hold any mix of lanes, duplicates included.

Each valid lane asks for the row of (token, head) for the query heads in its
mask. For every accepted lane the unit delivers that row, on the stream of the
partition that holds its page, with a tag whose mask contains the lane's mask,
once the page is resident. Lanes that name the same (token, head) are merged
when they meet in the dedup window. Two lanes meet there when they arrive in
the same group, or when the later one arrives while the earlier one's entry is
still waiting in the window. Merged lanes give a single row whose mask is the OR
of theirs. An entry leaves the window when it is handed to translation. A lane
that arrives after that starts a new entry and gives a second row. So, for each
(token, head):

- the OR of the masks of the delivered rows equals the OR of the accepted lanes'
  masks,
- every delivered row's mask is the OR of the masks of one or more accepted
  lanes, each lane counted in exactly one row,
- no row is delivered for a (token, head) that no accepted lane named, and no
  row is delivered with a mask bit that no lane asked for.

Lanes whose block-table entry is invalid are dropped and set error bit 0. Row
order between indices, rows and streams is free, because each beat carries its
tag.

Configuration packets
---------------------

With ``idx_config`` high, a transfer carries one configuration packet.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - operation: 0 block-table write, 1 block-table read, 2 register write, 3 register read
   * - 3:2
     - reserved
   * - 15:4
     - address: a page key in bits 14:4 for the block table, a register address otherwise
   * - 23:16
     - tag, returned with the answer
   * - 62:24
     - write data, 39 bits
   * - 95:63
     - reserved

A packet is a barrier. It takes effect after every index accepted before it has
left translation (a row group that is parked, queued or in a partition has left
translation), and no index accepted after it is looked up before it has taken
effect. Each read (operations 1 and 3) gives exactly one read-back answer on
the fetch port, with the packet's tag. Writes give no answer. Answers leave in
packet order.

The block-table word has 39 bits.

.. list-table::
   :header-rows: 1

   * - Bits of the block-table word
     - Field
   * - 31:0
     - frame: the page's address for the DMA
   * - 36:32
     - slot
   * - 37
     - resident: the slot field names the slot that was last allocated to this page
   * - 38
     - valid: the page may be gathered

A block-table read answers the stored word in ``fetch_data[38:0]``. The host
normally writes entries with resident low. The unit sets resident and the slot
when it allocates a slot to the page. The block table is not cleared by reset,
so after power-up the host must write every entry that indices can name before
it sends them. After a later reset it need not write the table again, because
every slot is then empty and each lookup misses (see slot states below).

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``IDENT``
     - read
     - 23:0 the constant 0x4B5647, 31:24 revision (0 in the base revision, 1 in the ECO revision, see ECO
       revisions)
   * - 0x001
     - ``ERROR``
     - read, write 1 to clear
     - sticky flags, below
   * - 0x002
     - ``PENDING_SEEN``
     - read, write clears
     - reserved for the pending-fill debug flag, reads 0 in the base revision (see ECO revisions)
   * - 0x003
     - ``STATUS``
     - read
     - 4:0 allocation pointer (bit 4 is the fill half), 11:8 parked row groups
   * - 0x100 + s
     - ``SLOT[s]``
     - read
     - state of slot s (s = 0 to 31), below

Any other address reads as zero, and a write to it has no effect. A write
to ``ERROR`` clears each flag whose bit is set in write data bits 3:0. A flag
that is set in the same cycle stays set.

.. list-table::
   :header-rows: 1

   * - ``ERROR`` bit
     - Set when
   * - 0
     - a lookup found a block-table entry with valid low; its lanes were dropped
   * - 1
     - a fill data beat named a slot that is not filling; the beat was dropped
   * - 2
     - a fill data beat arrived for a filling slot that already had 64 beats; the beat was dropped
   * - 3
     - a fill beat with the reserved operation 1 arrived; the beat was dropped

.. list-table::
   :header-rows: 1

   * - ``SLOT[s]`` bits
     - Field
   * - 1:0
     - state: 0 empty, 1 filling, 2 ready, 3 reserved
   * - 8:2
     - fill data beats accepted for the current fill (0 to 64), 0 for an empty slot
   * - 15:9
     - rows in flight: rows of row groups that have left translation and are not yet reported done
   * - 19:16
     - row groups parked on the slot
   * - 30:20
     - owner page key
   * - 31
     - owner valid: 1 while the slot is filling or ready

Fill port
---------

.. list-table::
   :header-rows: 1

   * - ``fill_op``
     - Operation
   * - 0
     - data beat
   * - 1
     - reserved, dropped and flagged in ``ERROR`` bit 3
   * - 2
     - evict slot, reserved; the base revision ignores it (see ECO revisions)
   * - 3
     - release slot, reserved; the base revision ignores it (see ECO revisions)

A data beat with ``fill_beat = {v, g, c}`` carries chunk c (elements 16c to
16c+15) of the four tokens 4g to 4g+3 of the page in slot ``fill_slot``, from
its key row when v is 0 and its value row when v is 1. Token 4g+j occupies
``fill_data[128*j+127 : 128*j]``, and element 16c+k of it occupies bits
``8*k+7 : 8*k`` of that lane. A page takes 64 data beats: 32 key beats and 32
value beats, in any order.

``fill_ready`` is high in every cycle in which the unit is out of reset, so a
beat is accepted in the cycle it is offered. A data beat is written only while
its slot is filling and has fewer than 64 accepted beats. The slot becomes
ready once its 64th beat has been written in its partition, a few cycles after
the transfer. A page fetch names the slot, and the DMA must send exactly the 64
beats of that page to it.

Fetch port
----------

.. list-table::
   :header-rows: 1

   * - ``fetch_kind``
     - Word
     - Fields
   * - 0
     - page fetch
     - ``fetch_slot`` the allocated slot, ``fetch_data[31:0]`` the frame
   * - 1
     - read-back answer
     - ``fetch_tag`` the packet's tag, ``fetch_data`` the read data
   * - 2
     - eviction acknowledge, reserved; the base revision never sends it (see ECO revisions)
     - ``fetch_slot``
   * - 3
     - reserved, never sent
     -

Unused fields of a word are zero. Page fetches and read-back answers share
one FIFO and leave in the order the unit produced them. The port holds ``FETCH_DEPTH`` words. While
it is full, translation stalls before a miss, and a configuration read waits.

Array streams
-------------

Stream p carries the rows of the pages held by partition p, that is, of the
slots whose bits 1:0 equal p. A row is sent as two beats, beat 0 and beat 1, on
consecutive transfers of the stream. Beat b carries key and value elements 64b
to 64b+63: element 64b+k occupies bits ``8*k+7 : 8*k`` of ``out<p>_key`` and of
``out<p>_value``. The tag repeats the token, head and merged mask of the row,
and bit 23 gives the beat. A stream transfers one beat per cycle at most, and
one row per two cycles. ``out<p>_valid`` and the data come from registers.
``out<p>_ready`` may fall and rise in any cycle. No beat is lost or repeated.

Slot states and page translation
--------------------------------

Each of the 32 slots is empty, filling or ready. Reset makes every slot empty.
The allocation pointer starts at slot 0 after reset.

A lookup reads the block-table entry of its page key and then the owner of the
named slot. There are four outcomes.

.. list-table::
   :header-rows: 1

   * - Entry and slot
     - Outcome
   * - valid low
     - dropped, ``ERROR`` bit 0
   * - valid, resident, slot owned by this page and ready
     - hit: the row group goes to the slot's partition
   * - valid, resident, slot owned by this page and filling
     - pending: the row group is parked on the slot, no fetch
   * - valid, and not resident, or the slot is owned by another page or empty
     - miss: a slot is allocated, a page fetch is sent, and the row group is parked on it

A miss allocates the slot at the allocation pointer, then advances the pointer
by one, modulo 32. Bit 4 of the pointer is the fill half, so the halves swap
when the pointer passes slot 15 or slot 31. A slot can be allocated when it is
not filling, has no rows in flight and has no parked row group. If the slot at
the pointer cannot be allocated, translation waits until it can. Rows count as
in flight from the cycle they leave translation, so lookups still in
translation never hold a slot. Allocation writes the block-table entry (resident
high, the new slot, the same frame), makes the slot filling with its new owner,
and sends exactly one page fetch. Every lookup that is younger than the miss
repeats its reads, so it sees the allocation. Each page therefore has at most
one fetch outstanding, unless the host rewrites the block-table entry of a page
whose fill is still open. The next lookup of that page then misses and fetches
it again into another slot.

A parked row group goes to its partition in a cycle in which its slot is
ready, ahead of new hits. A lookup that sees filling in the same cycle that the
slot becomes ready is parked and then released as soon as the slot is ready. A
row group is never parked on a ready slot for longer than the parking buffer
takes to drain. While the parking buffer is full, translation issues no new
lookup, and a pending or missing lookup already in translation waits in the
decision register until an entry is free.

Fill against gather: a slot is gathered only while ready, and it is filled
only while filling, so the same slot is never filled and gathered at once.
Inside a partition, a fill write and a gather read of another slot can meet on
the banks in one cycle. The write goes first, and the read is repeated in the
next cycle.

Configuration against lookup: the barrier rule above. A block-table write to a
page with parked or queued row groups does not change those groups.

Reset
-----

``rst_n`` is synchronous and must be held low for at least 16 rising edges of
``clk``. Reset returns every register of the unit to its reset state and
abandons every fetch in flight, every parked and queued row group and every
beat not yet transferred. It does not change the block table or the slot-state
memory. Because the reset is registered before it acts, ``idx_ready``,
``fill_ready`` and ``fetch_valid`` are low from the first edge that samples
``rst_n`` low, and every ``out<p>_valid`` from the fourth such edge, until the
reset ends. A row whose beat 0 has left when the reset acts loses its beat 1. ``idx_ready`` and
``fill_ready`` rise within 8 edges after the first edge at which ``rst_n`` is
sampled high. A transfer offered in the first cycle after reset waits until
then, and is then accepted as usual. An index transfer that completes at the
edge that first samples ``rst_n`` low is lost with the rest of the unit's
state. The DMA must drop every fetch it received
before or during the reset. The DMA must send no beat of such a fetch after the
reset. A stray beat that arrives before the first allocation after the reset
is dropped and flagged as above, but one that arrives later can name a slot
that is filling again and is then taken as a beat of the new page.
Configuration packets that had not taken effect when the reset came are lost,
so the host must send them again or read the entry back.

Latency
-------

An index that is accepted into an idle unit, for a resident page in a ready
slot, with its array ready and no fill into its partition, is transferred as
the first beat of its row no later than the 16th edge after the edge that
accepted it. This holds for each index of a group of four indices of one page.
The bound under load is derived in the specification.

ECO revisions
-------------

Two revisions change the unit after the base revision. Revision ``eco1`` adds
the pending-fill flag, and revision ``eco2`` adds the eviction stall on top of
``eco1``, so ``eco2`` has both. Everything else on this page holds in both
revisions unchanged. Both read 1 in ``IDENT`` bits 31:24, so ``IDENT`` reads
0x014B5647 in ``eco1`` and in ``eco2``.

Pending-fill flag (eco1 and eco2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x002
     - ``PENDING_SEEN``
     - read, write clears
     - 0 a lookup was pending, 31:1 zero

Bit 0 is set when a lookup has the pending outcome of the outcome table (entry
valid and resident, slot owned by this page and filling), whether its row group
is then parked at once, waits for a free parking entry or, in ``eco2``, stalls
on an eviction. A lookup merged into another one in the dedup window is not a
lookup of its own. The flag stays set until a register write to 0x002 clears
it, whatever the write data, or until a reset. A read returns the flag in
``fetch_data`` bit 0, with bits 39:1 zero.

Both packets are barriers. A read therefore shows every pending outcome of the
indices accepted before it, and a write clears the flag after the last of those
indices has been decided. Only indices accepted after the write can set it
again.

Eviction (eco2)
~~~~~~~~~~~~~~~

The DMA evicts a slot S to take its page out of the page buffer. It sends
operation 2 for S on the fill port and waits for the eviction acknowledge of S
on the fetch port. From the acknowledge on, the unit holds no row group of S and
gathers nothing from S, and the DMA may reuse S. The DMA then sends operation 3
for S, which releases the slot and leaves it empty. In ``eco2`` the fill port
and the fetch port carry these words.

.. list-table::
   :header-rows: 1

   * - ``fill_op``
     - Operation in ``eco2``
   * - 2
     - evict slot ``fill_slot``
   * - 3
     - release slot ``fill_slot``

``fill_beat`` and ``fill_data`` of operations 2 and 3 are ignored. Neither
operation sets an ``ERROR`` flag.

.. list-table::
   :header-rows: 1

   * - ``fetch_kind``
     - Word in ``eco2``
     - Fields
   * - 2
     - eviction acknowledge
     - ``fetch_slot`` the evicted slot S. ``fetch_tag`` and ``fetch_data`` are
       zero.

In the rules below, E is the edge that transfers the eviction on the fill port
and T the edge that transfers the release.

Taking the eviction
   The unit holds one eviction at a time. An eviction is taken at edge E+1 if no
   eviction is open in the cycle after edge E. Otherwise it is ignored, whatever
   its slot, and gives no acknowledge.

Lookups during the eviction
   A row group that leaves translation at edge E+1 or earlier is served as in
   the base revision, and the acknowledge waits for it. From edge E+1 until the
   release takes effect, a lookup whose outcome is a hit or pending on S stalls
   translation. Every younger index and every configuration packet waits behind
   it. A lookup that misses is not stalled, but S is not allocated at any edge
   after E+1 while the eviction is open, so a miss whose allocation pointer is
   at S waits until the release. Indices of other pages are looked up as usual
   until translation meets such a lookup.

Fill of S
   Data beats are judged exactly as in the base revision. If S is filling at
   edge E+1, its fill goes on. This is the case when its page fetch was still in
   the fetch port or the DMA was still sending its beats, and also when a page
   fetch for S was queued at edge E+1 or earlier, which can therefore appear on
   the fetch port after the eviction. The DMA must complete that fill like
   every other. Its beats are written, S turns ready after the 64th, and its
   parked row groups are delivered. Beats to S while it is ready or empty are
   dropped and set ``ERROR`` bit 1, as they are in the base revision.

The acknowledge
   Exactly one acknowledge is queued for each eviction that is taken. The unit
   tests S one cycle ahead, so the acknowledge is queued at the first edge X,
   from E+3 on, such that after edge X-2 S was not filling and no row group of
   S was parked, in the distributor, queued in a partition or still being read
   from the banks. A stalled lookup has not left translation, so it never
   delays the acknowledge. The acknowledge is not queued in a cycle in which a
   read-back answer is queued or in which the read data of a packet is taken
   (the cycle after the read takes effect, one before its answer is queued),
   and it waits while the port is full. It goes ahead of page fetches and
   configuration packets. While it waits, no slot is allocated and no packet
   takes effect, and both go on in the cycle after it is queued. It then leaves
   in order with the other words. With ``out<p>_ready`` of S's stream held
   high, every beat of the rows of S has been transferred before the
   acknowledge appears on the fetch port. While that ready input is low, the
   two beats that a partition's skid buffer holds can still follow it, since
   they were read from the banks before.

Release
   A release of S is taken if the eviction of S is open and its acknowledge was
   queued at or before edge T. It takes effect at edge T+1. S is then empty
   (``SLOT[S]`` state 0 and owner bits zero), the eviction is closed, and a new
   eviction can be taken from its transfer at edge T+1 on. A lookup stalled on S
   misses in the cycle after edge T+1. A lookup decided at edge T+1 already
   finds S empty, so a lookup of S's page decided then misses as well, and no
   row of it is read from S. Each such lookup is allocated a slot at the
   allocation pointer, which can be S itself, its page is fetched again, and its
   rows are delivered after that fill. The release never waits for a
   configuration packet, for translation or for the fetch port. A release of
   another slot, a release while no eviction is open, and a release that arrives
   before the acknowledge is queued are ignored without a flag, and the eviction
   stays open. The DMA must then send the release again after the acknowledge.

After a release, ``SLOT[S]`` keeps the beat count of the last fill until S is
allocated again. Every other field reads as for an empty slot.

The table gives the outcome wherever an eviction meets another request.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome in ``eco2``
   * - Release transferred back to back with its eviction (T = E+1)
     - The release is ignored, because the acknowledge cannot be queued before
       edge E+3. The acknowledge follows as usual, and the eviction stays open
       until the DMA sends the release again.
   * - Release after the DMA has taken the acknowledge
     - Always taken.
   * - Eviction of an empty slot
     - The acknowledge is queued at edge E+3 if the fetch port is free for it.
       S stays empty. Lookups whose entry names S miss as in the base revision,
       and a miss with the pointer at S waits for the release.
   * - Eviction of a ready slot with rows queued or parked
     - The acknowledge follows the ``done_`` report of the last of those rows.
   * - Eviction of a filling slot, after 20 of its 64 beats
     - The remaining 44 beats are written, S turns ready, its parked groups are
       delivered, and then the acknowledge is queued.
   * - Lookup of S's page while the acknowledge is pending
     - The lookup stalls and does not delay the acknowledge. After the release
       it misses, and the page is fetched again.
   * - Lookup of S's page decided at the edge at which the release takes effect
       (T+1)
     - It misses, and the page is fetched again. No row leaves S.
   * - Data beats to S after the acknowledge, before the release
     - Dropped, ``ERROR`` bit 1, since S is ready or empty.
   * - Data beats to S after the release
     - Dropped, ``ERROR`` bit 1, unless S has been allocated again.
   * - Second eviction while one is open, of S or another slot
     - Ignored, no acknowledge.
   * - Eviction transferred at the edge after a release (E = T+1)
     - Taken.
   * - Configuration packet while a lookup is stalled
     - Waits at the intake until the release has taken effect and translation
       is idle.
   * - Reset during an eviction
     - The eviction is abandoned with everything else. An acknowledge still in
       the fetch port is lost, and every slot is empty. A release sent after
       the reset finds no open eviction and is ignored. The DMA must treat the
       eviction like a fetch abandoned by the reset.

Gather partition ports
----------------------

``kvg_part`` is instantiated four times. Its pins are listed here because they
are the partition's sign-off boundary. The top drives ``rst_n`` of each
partition from its own reset through pipeline registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``req_valid``
     - in
     - 1
     - a row group is sent; the top sends one only while it holds a credit
   * - ``req_slot``
     - in
     - 3
     - local slot
   * - ``req_head``
     - in
     - 2
     - KV head
   * - ``req_page``
     - in
     - 9
     - token[12:4]
   * - ``req_row_valid``
     - in
     - 4
     - rows present in the group
   * - ``req_offset``
     - in
     - 16
     - row i: token[3:0] in bits 4i+3 to 4i
   * - ``req_mask``
     - in
     - 32
     - row i: mask in bits 8i+7 to 8i
   * - ``req_credit``
     - out
     - 1
     - one pulse for each row group removed from the request queue
   * - ``done_valid``
     - out
     - 1
     - a row has been read from the banks
   * - ``done_slot``
     - out
     - 3
     - local slot of that row
   * - ``done_fill_valid``
     - out
     - 1
     - the fill beat marked last has been written
   * - ``done_fill_slot``
     - out
     - 3
     - its local slot
   * - ``fill_valid``
     - in
     - 1
     - a fill beat to be written
   * - ``fill_slot``
     - in
     - 3
     - local slot
   * - ``fill_beat``
     - in
     - 6
     - as at the top
   * - ``fill_last``
     - in
     - 1
     - the 64th accepted beat of the slot's fill
   * - ``fill_data``
     - in
     - 512
     - as at the top
   * - ``out_valid``, ``out_ready``, ``out_key``, ``out_value``, ``out_tag``
     - out, in, out, out, out
     - 1, 1, 512, 512, 24
     - array stream, as at the top

The top holds ``REQ_DEPTH`` credits for each partition after reset and spends
one for each row group it sends. ``req_credit`` returns one credit when a group
leaves the request queue for the scheduler's current-group register, so a
partition holds up to ``REQ_DEPTH`` queued groups and one current group. A row group holds
one to four rows, packed from row 0 in ``req_row_valid``, and every row of it belongs to
the same page. The partition sends its rows in queue order. ``done_valid`` is
asserted once for every row, after both of its beats have been read from the
banks, and never later than the cycle in which beat 1 leaves on ``out_``. A
fill beat sampled at edge f is written into its four banks at edge f+1. That
write takes the whole bank cycle, so a gather read due at edge f+1 is made at
the next free edge. ``done_fill_valid`` is high for the one cycle after edge
f+1 of a beat that had ``fill_last`` high.

Inside a partition, row r = ``{local slot, token[3:0]}``. Chunk c of row r is
held in bank (c + r) mod 4 at address ``{r, c[2]}``, in the key banks or the
value banks. A fill beat writes its four chunks into four different banks in
one cycle. A gather beat b reads all four key and all four value banks at
address ``{r, b}``.
