Integration notes
=================

Nudibranch-KVG is delivered as the hard block ``kvg_top``, a strip that holds
four ``kvg_part`` partitions. Place it with its north edge against the cluster's
scoring engine, its south edge against the four dot-product arrays and its west
end toward the DMA. Its outline is 1,068.336 x 147.96 um. The partitions stand
on a 2.16 um port band along the south edge, which holds a buffer for every
array stream pin, so each ``out<p>_`` pin lies straight below its partition pin.
Every other port also has a buffer beside it. The pin edges are given in the
Specification (Floorplan), and the ports and registers on the Interface page.
This page lists what the logic around the unit must do.

Scoring link
------------

You may send any mix of lanes in a group, duplicates included. ``idx_ready`` is
high only while at least two intake entries are free, so it falls while the
intake still has room for one more group. While translation waits (for a
slot, the fetch port, a full parking buffer or a partition's credits), the
window goes on taking groups until it lacks the free entries for the next one.
The intake then fills and ``idx_ready`` falls.
Configuration packets share the link. Each one is a barrier, so send it between
index groups where its order against the indices matters, and expect it to
hold younger groups until every older index has left translation and it has
taken effect.

Array streams
-------------

Rows arrive in any order. Use ``out<p>_tag`` to place each beat. You may drop
``out<p>_ready`` in any cycle, but a stream held low stops its partition, and
through the partition's credits it soon stops translation for every stream.
Each array must therefore accept every beat in time whatever the other streams
do. Never make ``out<p>_ready`` wait for a row on another stream.

DMA
---

Page fetches
   For each page fetch (``fetch_kind`` 0) send exactly the 64 data beats of that
   page to the slot it names, each ``fill_beat`` value once, in any order. You
   may interleave the beats of several fetches. Send no beat to a slot before
   its fetch and none after its 64th beat. A beat that breaks these rules is
   dropped and flagged in ``ERROR`` when the slot is not filling or already has
   64 beats, but a duplicate beat inside the 64 replaces a missing one unseen.
   One page can have two fetches open, to two slots, when the host rewrites its
   block-table entry while the first fill is still open. Complete both.

``fill_ready``
   It is high in every cycle in which the unit is out of reset, so you never
   wait on it.

``fetch_ready``
   You may hold it low. While the fetch port is full, translation stalls before
   a miss and configuration reads wait, so hold it low only briefly if you want
   the gather rate. It must not wait for anything the unit does after the fetch,
   such as a row delivered on a stream. Keep completing the fills you have
   accepted while you hold it low, because only fills drain the parking buffer.

Read-back
   Answers to configuration reads (``fetch_kind`` 1) leave on the fetch port
   among the page fetches. Pass them to the host by ``fetch_tag``.

Reset
   A reset of the unit abandons every fetch it has sent. Drop every fetch word
   received before or during the reset, and send no beat of it once
   ``fill_ready`` has risen again. A stray beat that reaches an empty slot is
   only dropped and flagged, but one that reaches a slot allocated again after
   the reset corrupts the new page, because that slot is filling.

Reserved operations
   Never send ``fill_op`` 1. It is dropped and sets ``ERROR`` bit 3. The base
   revision ignores operations 2 and 3.

Eviction (ECO revision)
   The ECO revision adds an eviction. Use it when a page's memory must change
   and no row of it may be read afterwards.

   .. list-table::
      :header-rows: 1

      * - Step
        - You
        - The unit
      * - 1
        - send ``fill_op`` 2 with ``fill_slot`` S
        - stalls every lookup that resolves to S
      * - 2
        - wait for ``fetch_kind`` 2 with ``fetch_slot`` S, and keep serving
          fetches and fills meanwhile
        - acknowledges once no row of S is in flight or parked
      * - 3
        - change the page's memory as you need
        - reads no row of S
      * - 4
        - send ``fill_op`` 3 with ``fill_slot`` S
        - makes S empty, so the stalled lookups miss and the page is fetched
          again, possibly into another slot

   Evict one slot at a time. A second eviction before the release, and a release
   of a slot that is not evicting, are ignored. Send the release only after you
   have taken the acknowledge, because a release that arrives before the
   acknowledge is queued is also ignored, and you must then send it again. A
   page fetch for S that leaves the fetch port after the eviction must still be
   completed with its 64 beats. An evicting slot cannot be
   allocated, so a miss whose allocation pointer reaches S waits, and
   translation with it, until you release S. Send no data beat to S between
   the eviction and the release, because S is not filling and the beats are
   dropped and flagged. If S was still filling when you evicted it (its fetch may
   have been waiting in the fetch port), finish its 64 beats as usual, and the
   acknowledge follows them. The release never waits for a configuration
   packet, so you can send it while the host's packets are held up.

Host
----

After power-up, write every block-table entry that an index can name before you
send indices, with valid high, resident low and the page's frame. The block
table is an SRAM and starts unknown. After a later reset you need not write it
again, because every slot is then empty and each lookup misses and fetches its
page.

To move a page to a new frame, write its entry with resident low and the new
frame. To withdraw it, write valid low. A write takes effect after every older
index has left translation, and row groups already parked or queued keep the old
slot. The old slot is reused in its turn. If the page's fill is still open when
the write takes effect, the next lookup misses and the page is fetched again
into another slot, so two fetches of it are open at once. Groups parked before
the write get the old frame's data and later ones the new frame's.

Each block-table or register read gives exactly one answer on the fetch port,
with the packet's tag, in packet order. Writes give no answer. Clear ``ERROR``
bits by writing 1 to them. ``IDENT`` tells you which revision you have.

Reset
-----

``rst_n`` comes from the accelerator's reset controller, synchronous to ``clk``,
and the unit registers it without a synchronizer. Hold it low for at least the
length given on the Interface page. ``idx_ready``, ``fill_ready`` and
``fetch_valid`` go low after the first edge that samples ``rst_n`` low, and
``out<p>_valid`` a few edges later, once the reset has reached the partitions
(Specification, Reset). An array can therefore see beat 0 of a row without
beat 1 at the start of a reset, and should drop it.

A reset abandons every index, row, fetch and read answer in flight, and every
configuration packet that has not taken effect. Rows of indices accepted before
it may or may not be delivered, so send again what you still need. You cannot
tell whether a block-table write sent shortly before the reset took effect, so
send it again or read the entry back. The block table and the page buffer keep
their contents, but every slot is empty, so pages are fetched again as they are
looked up. After the reset ``idx_ready`` and ``fill_ready`` rise within the
bound of the Interface page, and a transfer offered earlier simply waits.

Clock and scan
--------------

The unit has one clock, ``clk``, at 943 ps in functional mode and 10 ns in scan
shift, on the same port. It has no other clock and no divider. There are 20
scan chains, numbered as on the Interface page. The pins of chains 16 to 19 are
on the west edge with ``clk``, and those of each partition's four chains on the
north edge just west of that partition. Hold ``scan_en`` high only in shift,
where it also opens every clock gate, and low in functional mode. On the top's
final database the 20 chains hold up to 1,573 flops each (the scan shift run
of the top closure record), so a shift takes about 1,600 cycles.

The clock enters on the west edge and runs east along the strip on an M6
trunk with a wide rule and a buffer in the channel west of each partition. On
the top's final database (the fifth run after the repair stage of commit db81b86,
top sign-off record) the registers sit on average 647.6 ps after the ``clk``
port at SS, 514.7 ps at TT and 441.7 ps at FF. The port budgets below count
from that mean arrival, so the chip's clock tree should balance ``clk``
against its own registers with this insertion delay. On that layout the port
registers spread up to 58.3 ps from their mean at SS against the
specification's 47.2 ps (the fill port's registers), and the far partition's
``out3_ready`` input and some fill port inputs miss hold by up to 9.3 ps at
FF. Both are listed as open in the README, so recheck these ports' timing
with the final views before you close the chip's timing.

Port timing budgets
-------------------

Each budget below is the part of the cycle that your side may use, given as the
delay outside the unit. The unit uses the rest (derived in the Specification,
Timing budgets).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Mode
     - Your side, in and out
   * - scoring link
     - ``idx_*``
     - ``func``
     - 380 ps
   * - array streams
     - ``out<p>_*``
     - ``func``
     - 380 ps
   * - DMA fill port
     - ``fill_*``
     - ``func``
     - 500 ps
   * - DMA fetch and read-back port
     - ``fetch_*``
     - ``func``
     - 500 ps
   * - reset and scan enable
     - ``rst_n``, ``scan_en``, ``scan_*``
     - ``func``
     - 500 ps
   * - every port
     - all
     - ``shift``
     - 3 ns

The minimum delay is 0 on every port. Every input is timed with a
``BUFx2_ASAP7_75t_R`` driver and every output with a 5 fF load. The clock
uncertainty is 28 ps for setup and 8 ps for hold. Setup is signed off at SS,
0.63 V and 100 C with 5% OCV, and hold also at FF.

Pin map and port timing of the views
------------------------------------

The tables below are generated from the top's LEF abstract and its three
timing views (``make views-kvg_top``, then ``make integration-tables``), here
from the base views of the top, the fifth run after the repair stage of
commit db81b86. Every time in the timing views counts from the ``clk`` pin, so
the block's clock insertion delay is part of each setup, hold and
clock-to-output figure. That makes setup requirements negative and hold
requirements large, and both are read against the chip's own clock arrival at
the pin.

.. include:: integration_tables.rst

Power and IR drop
-----------------

The static drop limit of 3% per rail runs from the bump feed points to the cells
and banks, and is shared as 0.5% for the partition and 2.5% for the top, as the
Specification (Power and IR drop) derives. The chip's drop above the bumps is
outside it. The unit's figures hold for the bump grid and the several feed
points per pad given there, so a chip plan with sparser bumps or one feed point
per pad must run the top's analysis again. The top's grid assumes three bump rows for each rail on a
50 um pitch, VSS offset 25 um east and north of VDD, with the rows centred in
the die, and takes nine feed points under every 16 um pad where the M8 and M9
straps cross. The feed points are listed in the ``[power]`` table of
``signoff/kvg_top.toml``. The flow's own static IR run on that grid, with each
partition drawn as one terminal at its signed-off power, reads 2.01% on VDD and
2.10% on VSS against the top's 2.5% (top power record). Sign-off measured
2.05% on VDD and 2.09% on VSS (14.6 mV) on the top's final database, the fifth run
after the repair stage of commit db81b86, from the same feed points and with
the unit at 321.6 mW on the workload at TT (top sign-off record). Each level's power, and the top's analysis with the
partitions' current included, come from their sign-off runs. Macro power is
listed in the Specification (Memories).

Translation SRAMs
-----------------

The block table lies along the strip (R90), as the requirements fix, so its pin
edge faces south. The kit's abstract of ``fakeram7_2048x39`` draws each signal
pin as a 24 nm M4 square under a blockage of M1 to M4 over the whole macro, and
turned R90 no legal M4 wire or V4 via reaches those pins. The flow and sign-off
therefore read a copy of that abstract, written at build time by
``scripts/repin_sram_lef.py``, in which every signal pin keeps its rectangle but
lies on M5. The outline, the blockages and the M4 supply pins are the kit's. The
macro that you build in must offer its signal pins on M5 at that edge (a
rotated-pin option of the memory compiler), or the top must be routed again to
the pins it does offer. The slot-state macro stands upright with the kit's
abstract as it is.

Hand-off views
--------------

``make views`` builds these views for both levels, in the base and in the ECO
revision ``eco2``. Every set is read back with its parasitics. The ``eco2``
set is not signed off: its timing views carry a setup miss of about 1.6 ns at
SS on the eviction acknowledge into the fetch port (see the README), so time
the chip against the base views until that revision is built again.

.. list-table::
   :header-rows: 1

   * - View
     - ``kvg_part``
     - ``kvg_top``
     - Use
   * - GDS
     - final layout
     - final layout with the partitions merged in
     - chip assembly
   * - LEF
     - abstract with pins, obstructions and M5 supply pins
     - abstract with pins, obstructions and the M8 and M9 mesh
     - chip floorplan and routing
   * - Liberty
     - timing model for each of SS, TT and FF, each written in a session of
       its own
     - timing model for each of SS, TT and FF, each written in a session of
       its own
     - chip timing
   * - netlist
     - final Verilog netlist
     - final Verilog netlist, partitions as instances
     - simulation, LVS, equivalence
   * - SPEF
     - extracted parasitics, one file per corner
     - extracted parasitics of the top only
     - chip timing with the netlists
   * - SDC
     - ``func`` and ``shift`` modes
     - ``func`` and ``shift`` modes
     - chip timing constraints

For flat timing of the unit, read both netlists and link the top, then read the
top's SPEF and each partition's SPEF under its instance. The SRAM arcs in every
timing view come from typical-only models with a 10% derate, so treat them as
estimates.
