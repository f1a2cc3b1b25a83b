Top closure on the passing partition
====================================

This record follows the top from the routed sign-off of commit 40d8fe1 (top
sign-off record) through the fixes of its open items, on the partition's
passing run (partition closure record). The runs were made with
``make TOP_THREADS=8 THREADS=8 top-...`` pinned to eight cores, with the
partition's views and GDS held as they are (``make -o``).

Register names and the ``rtl`` check
------------------------------------

Sign-off's ``rtl`` check failed on the routed top of commit 40d8fe1 with 1,034
registers whose next state differed. Its ``points.txt`` paired
``u_park.entry_group[1][0..67]`` with netlist flops of the same name, while the
netlist held only ``entry_group[0]`` and ``entry_group[1]``, 272 bits each, for
the RTL's eight entries of 68 bits. Synthesis had inferred the unpacked array
as a memory, and ``memory_share`` had merged its eight words into two wide ones
before ``memory_map``, so the flop names that synthesis takes from the wires
they drive (commit bb2a923) named bits of wide words, not RTL elements. The
other misses (``u_slots.in_flight``, ``u_translate.replay`` and the rest) lie
downstream of the wrongly paired registers.

A scratch synthesis of ``kvg_park`` alone showed the cause: with the flow's
script, two words of 272 flops; with ``proc`` and ``memory -nowiden`` run
straight after reading the RTL, eight words of 68 flops named
``entry_group[0..7][0..67]``. The top's synthesis now maps its arrays that way
(``synth_map_arrays`` in the top's settings). The partition's synthesis, which
has no merged array and whose ``rtl`` check passes, is left as it was: its
netlist is byte-identical to the signed-off run's.

``signoff run`` of a scratch copy of the top's configuration, pointed at the
new synthesis and its scan database (``3_scan.odb``), with ``--only rtl,equiv``::

   PASS  equiv        6 of 6 items passed, 20 s
   PASS  rtl          7 of 7 items passed, 145 s

with the note that 6 of 25,119 compare points (``u_fetch.gen_entry[1].stored``
bits) rest on 20,000 random cycles. The failing check had taken 1,730 s.

Power rails of the south port band
----------------------------------

The database of commit 40d8fe1 was read rail by rail. Under ``u_part3`` the
band's VSS rails lie at y = 0.54 and 1.08 um and its VDD rails at 0.27 and
0.81 um. The port pins (M5, 0.192 um apart, 0.48 um long) fill the M5 tracks
along the south edge, and the partitions' halo takes the rows above 1.16 um,
so pdngen's M5 straps in the band are stubs from 1.057 to 1.376 um: M2-M5
stacks stand only on the rails at 0.81 and 1.08 um. The rails at 0.27 and
0.54 um reached the mesh only along the M2 rail to the channels, up to 210 um,
which is where sign-off read 35.80 % and 68.45 % (``output4847`` at 1066.58,
0.54 um). Sign-off's drop map has no node over 2.5 % outside the band (the
worst elsewhere is 2.15 %, at ``u_fill`` cells in channel 1).

``flow/kvg_top.pdn.tcl`` now ties each rail of the band that an M5 stack
column crosses without a via to the stack, with an M3 strap and the stack's own
M2-M3 via (301 straps and 301 vias on the floorplan).

The flow's own IR script (``flow/kvg_top.ir.tcl``) was also run on the placed
database with ``ODB=``. It is written for the floorplan, with load cells of its
own, and on a placed database it reported drops of 25 to 36 % in the top
region where sign-off's map of the earlier route has nothing over 2.15 %, so
its placed figures are not used.

Port buffers at their pins
--------------------------

The worst setup path of the routed sign-off was ``fill_data[431]`` into
``u_fill/port_data[431]_reg`` (-283.7 ps at SS). The port's buffer
``input376`` stood at x = 178.6 um, beside the register, and the pin is on the
west edge, so the outside driver drove 52.96 fF of wire itself: 217 ps, with
441 ps of slew into the hold chain after it (235 ps for one ``HB4xp67``).
The flow placed only the array stream buffers by script (south band). It now
also fixes the 685 buffers of the west, north and east ports within 4 um of
their pins (``flow/kvg_top.channels.tcl``); the scan ports keep the buffers
that the stitch puts at their pins.

Hold chains planned per launch pin
----------------------------------

After the tree of the first run with these changes, setup was -235.8 ps at SS
(TNS -1,108.3 ps): ``rst_n`` into ``u_fetch/valid[2]_reg`` passed three hold
chains in series (``hold_1_2055`` at the port buffer, two ``HB4xp67`` before
``u_fetch/_0905_`` and two before ``u_fetch/_0909_``, 424 ps at SS). Each
chain had been planned for a different endpoint of ``rst_n`` in the same
round, on the pin with the most setup room as read before any chain, so none
saw the others on the shared paths. Taking the first pin of the path with room
for the whole chain alone made it worse (-291.6 ps): the later endpoints still
found no room upstream.

A round of ``insert_hold_chains`` (``flow/kvg_top.cts.tcl``) now plans one
chain for each launch pin (input port, register or partition output) at its
worst miss, on the first pin with room for the whole chain, and five rounds
re-time the rest:

.. code-block:: text

   [17:40:31] before repair: setup WNS 4.6 ps at SS, hold WNS -91.1 ps at FF
   [17:41:15] hold round 1: 4460 misses, 3731 chains of 4504 hold buffers, 0 ports left, 1 short of setup room
   [17:41:57] hold round 2: 536 misses, 494 chains of 504 hold buffers, 0 ports left, 2 short of setup room
   [17:42:39] hold round 3: 147 misses, 123 chains of 125 hold buffers, 0 ports left, 2 short of setup room
   [17:43:21] hold round 4: 87 misses, 73 chains of 75 hold buffers, 0 ports left, 0 short of setup room
   [17:44:05] hold round 5: 69 misses, 57 chains of 57 hold buffers, 0 ports left, 1 short of setup room

.. list-table:: After the tree (placement estimates, routed clock nets)
   :header-rows: 1

   * - Figure
     - Most setup room
     - One chain per launch pin and round
   * - setup WNS at SS
     - -235.8 ps
     - +19.8 ps (``fetch_ready`` into the ``u_fetch`` clock gate enables)
   * - setup TNS at SS
     - -1,108.3 ps
     - 0
   * - hold WNS at FF
     - -65.3 ps
     - -64.7 ps (``fetch_ready`` into ``u_fetch/count[0]_reg``)
   * - hold TNS at FF
     - -637.9 ps
     - -486.8 ps
   * - hold buffers
     - 6,322
     - 5,265
   * - cells
     - 50,103
     - 49,046

The hold misses left are endpoints of ``fetch_ready``, whose shared paths into
the clock gate enables have 19.8 ps of setup room, so each needs a chain at its
own register, one a round. They are left to the repair on the routed database.

Global route
------------

The global route of this tree (``make top-groute``, commit 9a3f720's flow)
ended with no overflow after 49 of its 50 extra iterations, which run on one
thread: the stage's route took 75 minutes, where the route of commit 40d8fe1
ended after 13. A scratch route of the same ``6_cts.odb`` with three extra
iterations and overflow allowed showed where the demand lies:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              876221        257975           29.44%             1 /  0 / 3680
   M4              861136        209319           24.31%             1 /  0 / 7459
   M6             2066419        857739           41.51%             2 /  0 / 13887
   Total          8339690       1644515           19.72%             4 /  0 / 25026

Its congested places are spread over the partitions (capacity 4, usage 5 on
M6, on the buffered ``scan_en`` nets among others), not gathered in one spot.
A second build without the edge port buffers at their pins (the rest the same)
had not ended its extra iterations either after 27 of them, so those buffers
are not the cause; it was stopped. The route that ended:

.. code-block:: text

   M6             2066419        866359           41.93%             0 /  0 /  0
   Total          8339690       1778228           21.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1122447 um
   [19:00:54] global route: 0 congested places

Repair after the global route
-----------------------------

Before the repair, on the global route's parasitics (``route_global`` report):
setup WNS -113.9 ps and TNS -12,368.1 ps at SS, hold WNS -11.3 ps and TNS
-36.8 ps at FF. The worst path was ``fill_data[412]`` into
``u_fill/port_data[412]_reg``, through an ``HB4xp67`` and an ``HB3xp67`` in
front of the port buffer (287 ps at SS). A scratch session on the same
database read that path's hold at FF: slack +145.5 ps, with the reference
register ``u_config/answer_data[17]_reg`` clocked at 323.0 ps and the port
register at 357.7 ps. The chain, sized after the tree from placement
estimates, is not needed on the routed wires.

The stage's ``repair_design`` then stopped in its own legalization, after
about 25 minutes::

   [INFO DPL-0034] Detailed placement failed on the following 164 instances:
   [ERROR DPL-0036] Detailed placement failed.

139 of the 164 are top-level ``wire`` buffers (long-wire repeaters), 22 in
``u_distributor``, 2 in ``u_slots`` and 1 in ``u_reset``. The repair was
repeated in a scratch session on ``7_groute_global.odb`` (it failed the same
way, on 160 cells, in 7 minutes at 4 threads) and its new cells were traced to
their source: 147 of the 160 are ``BUFx16f`` repeaters on the fill bus spans
(``part_fill_data`` and ``part_fill_beat``) from the top region to the channel
west of ``u_part1``, 12 on ``u_distributor`` nets and 1 on a ``u_fill`` net,
all at x = 242.5 to 343.2 um and y up to 21.9 um, over ``u_part0`` or in the band under it, where the
legalizer found no free site within 500 sites and 100 rows. The fill bus span
over ``u_part0`` has no repeater of its own: the flow puts repeaters in the
channels west of ``u_part1`` to ``u_part3`` only, and the span is driven by a
``BUFx3`` that the placement repair put 30 um west of the channel stage
(``place22530`` at x = 157.4 um for ``part_fill_data[32]``).

Most of these repeaters stand at y = 0.81 um, in the south port band, so the
global route took those spans through the band's lower layers rather than over
the partition on M6. The band's rows under ``u_part0`` are 48.1 % full (304.2
of 632.4 um of row), but the fixed port buffers, about 0.6 um apart in each
row, leave gaps narrower than a ``BUFx16f``, and the rows above are the
partition's. A scratch repair with ``-max_wire_length 1000`` failed the same
way on 160 cells, so the repeaters are there for slew, not wire length.

Open, for the next run: a repeater for each fill bus span at the east edge of
the top region, driven from the channel stage and not from the placement's
buffer, and a route that keeps those spans on M6 over ``u_part0``. Earlier
runs with a repeater there (top global route record) were stopped after 13 to
20 extra iterations, where this route needed 49. The stage wrote no
``7_groute.odb``, so no detailed route followed. The global route itself is
saved (``7_groute_global.odb``), and the stage now reads it back when its inputs
are the same (commit d03de44).

Hold cells on failing setup paths
---------------------------------

``flow/hold_unchain.tcl`` takes out, on each path that misses setup by more
than the margin, the first hold delay cell whose removal leaves the hold slack
through it above the margin, counting the cell's delay at FF as twice the
level's table figure, and re-times in rounds. It was tried in a scratch
session on ``7_groute_global.odb`` with the global route's parasitics (the
changed nets routed incrementally):

.. code-block:: text

   [19:10:23] before: setup WNS -113.9 TNS -12368.1 ps at SS, hold WNS -11.3 TNS -36.8 ps at FF
   [19:10:33] unchain round 1: 843 paths under 10 ps of setup slack, took out 102 delay cells, setup WNS -110.4 ps at SS, hold WNS -11.3 ps at FF
   [19:10:38] unchain round 2: 665 paths under 10 ps of setup slack, took out 3 delay cells, setup WNS -107.8 ps at SS, hold WNS -11.3 ps at FF
   [19:10:59] after: 107 cells out, setup WNS -107.8 TNS -8707.1 ps at SS, hold WNS -11.3 TNS -36.8 ps at FF

The worst path left is logic: ``u_intake/read_pointer[1]_reg`` into the
enable of ``u_window/gen_entry[12].u_gate.u_icg``, 834 ps from the register's
clock to the enable, with the gate clocked 147 ps before the registers (400.0
against 547.0 ps) and 74.1 ps of gate setup: the loop from the intake's read
pointer into the window's clock gates, which is open. The step is part of the top's repair on the
routed database (``eco_unchain_rounds`` in ``flow/kvg_top.route_repair.tcl``),
which has not run yet.

Repeaters on the spans over the partitions
------------------------------------------

The next run (commit d257b70) gives each fill bus stage a fixed repeater
(``BUFx8``) in its channel at the stage's height, which takes the next
channel's stage, so the stage's ``INVx4`` drives only its partition's pin and
the repeater; the placement repair had given each span a ``BUFx3`` of its own,
beside the stage in channels 1 and 2 (``place23049``, ``place23567``) and
30 um west of it for the first channel. The far stages' nets also get their
first repeater in the top region's east strip. Placement then put 1,566
repeaters on the fill bus spans and 1,963 in the channels in all (397 before).

.. code-block:: text

   [20:11:17] placed 1566 repeaters on the fill bus spans
   [20:11:17] placed 1963 repeaters in the channels
   [20:23:23] before repair: setup WNS 2.6 ps at SS, hold WNS -68.2 ps at FF
   [20:24:02] hold round 1: 4492 misses, 3716 chains of 4268 hold buffers, 0 ports left, 0 short of setup room
   [20:26:28] hold round 5: 72 misses, 54 chains of 69 hold buffers, 0 ports left, 0 short of setup room

After its tree: setup WNS +16.2 ps and TNS 0 at SS, hold WNS -34.3 ps and TNS
-434.5 ps at FF, 49,242 cells. Placement (``5_repair``): setup -13.7 ps with
ideal clocks.

Its global route did not end: after all 50 extra iterations (77 minutes) 23
places still overflowed on M6, and the stage stopped (GRT-0116), so it wrote
no global route database:

.. code-block:: text

   M6             2066419        894015           43.26%             1 /  0 / 23
   Total          8339651       1875877           22.49%             1 /  0 / 23
   [21:45:22] global route: 23 congested places
   Error: global_route.tcl, 74 global route failed: GRT-0116

M6 is the only horizontal signal layer over the partitions (they take M1 to M5,
and M7 runs north to south), and the top's M6 power straps take 0.672 um of
every 5.4 um there. The fill bus spans, now each with a repeater, raised M6's
demand from 866,359 to 894,015. The route needs M6 room over the partitions:
the next step is fewer M6 straps over them, or the fill bus spread over more
of the partition's height (``spread_span`` is 60 to 145.8 um). Neither was
tried in this record.

Global router capacity over the partitions
-------------------------------------------

The overflow of the second run lay in one row of cells over ``u_part1``, each
reported with a capacity of 4 on M6 where a 0.57 um cell holds 8.9 tracks and
no strap crosses it:

.. code-block:: text

   srcs: net:req_row_valid\[9\] net:channel_repeater_59_net ...
   comment: capacity:4 usage:5 overflow:1
   bbox = (502.7400, 11.4000) - (503.3100, 11.9700) on Layer -

The router's resource table gave M6, which no partition draws on, fewer
resources than M7 (2,066,419 against 3,831,556) with the same pitch. Scratch
sessions on the same ``6_cts.odb`` showed the cause:

.. list-table::
   :header-rows: 1

   * - Scratch case
     - M6 resources
   * - top as built
     - 2,066,419
   * - top, M6 power straps removed
     - 2,408,181
   * - top, the four partitions removed
     - 3,783,937
   * - the partition's abstract alone in a 240 x 170 um die
     - 655,152
   * - the same abstract without its M5 obstruction
     - 1,115,520

The global router gives the layer above a block's highest obstruction less
than half of its tracks over the block. The detailed router has every M6 track
that the straps leave free there. ``flow/route_capacity.tcl`` (commit
5c75b97) now sets M6 to an adjustment of -0.5 and takes the parts of the die
outside the partitions back to the level's figure with region adjustments of
0.33, held 1.2 um from the partitions' edges. A region adjustment that
reaches a partition's edge raised the capacity instead (M6 at 5,294,327
resources with the region west of ``u_part0`` drawn to the edge; 1,829,808
when it is held clear of it). The same settings serve the repair on the routed
database and the ECO stage.

The third run (same ``6_cts.odb``, commit 5c75b97's global route stage):

.. code-block:: text

   route capacity: M6 adjustment -0.50 over 4 blocks, 0.33 in 8 regions outside them
   M6         Horizontal    2066419       2595857          -25.62%
   [INFO GRT-0102] Start extra iteration 5/50
   M6             2595857        948091           36.52%             0 /  0 /  0
   Total          8869089       1732444           19.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1089436 um
   [23:05:46] global route: 0 congested places

The route took 6 minutes, against 77. Its repair (slew, capacitance and
fanout only) then legalized every new cell, so the stage wrote
``7_groute.odb``:

.. list-table::
   :header-rows: 1

   * - Report
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - route_global
     - -157.2 / -41,815.1
     - +2.7
   * - route_repaired
     - -160.9 / -44,520.4
     - +2.8

840 endpoints miss setup, and 828 of their worst paths run through hold delay
cells. A scratch session on ``7_groute.odb`` summed each path's delay-cell
delay: 825 of the 840 would meet setup without it. The worst path,
``u_intake/entry[247]_reg`` into the enable of
``u_window/gen_entry[11].u_gate.u_icg``, carries an ``HB4xp67`` and an
``HB1xp67`` (168.5 ps at SS) on the register's output. That chain serves the
block table's write data (hold time 55 ps), whose clock comes 73.6 ps after
the register's at FF, and the same output feeds the window's clock gate
enables, clocked 150 ps early. Hold at FF through that chain is +85.8 ps to
the table, so the routed-database repair's unchain step can take it out. By
group (worst slack, endpoints):

.. code-block:: text

     276   -128.7  u_intake/entry[*] -> u_window
     207    -93.7  u_window/entry_valid[*] -> u_translate
     148    -64.7  u_slots/allocation_pointer[*] -> u_translate
     129    -94.0  u_slots/allocation_pointer[*] -> u_slots
      14   -160.9  u_intake/entry[*] -> u_window/gen_entry[*].u_gate.u_icg

The detailed route was started on this database with these misses, so that
routing, DRC and LVS could be judged while the repair on the routed database
takes the chains out.

Detailed route of the third run
-------------------------------

``make top-route`` on that ``7_groute.odb`` (commit 5c75b97's flow, 8
threads) ended with no marker after 67 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17216.
   [INFO DRT-0199]   Number of violations = 2398.
   [INFO DRT-0199]   Number of violations = 2007.
   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [00:20:44] detailed route: 0 DRC markers

Clock trunk on extracted wires
------------------------------

The repair on the routed database extracts the wires first. There, hold at FF
read -117.2 ps (TNS -829.4 ps) where the global route had read +2.8 ps, on
the partitions' ``out_ready`` and ``scan_in`` inputs. The partition's fast
view asks 113.2 ps of hold at ``out_ready`` after its own clock pin, and on
the extracted top that pin is clocked at 335.8 ps, where the tree stage had
balanced it to about 184 ps (355.5 ps mean register latency, less the view's
171.7 ps). The trunk's spans take 48 to 74 ps each at FF:

.. code-block:: text

   15.74   21.04 ^ clkbuf_trunk_root/Y (BUFx24_ASAP7_75t_SL)
   48.24   69.28 ^ clkbuf_trunk_top_1/Y (BUFx24_ASAP7_75t_SL)
   48.42  117.70 ^ clkbuf_trunk_channel_0/Y (BUFx24_ASAP7_75t_SL)
   72.21  189.91 ^ clkbuf_trunk_channel_1/Y (BUFx24_ASAP7_75t_SL)
   69.17  259.08 ^ clkbuf_trunk_channel_2/Y (BUFx24_ASAP7_75t_SL)
   73.62  332.70 ^ clkbuf_trunk_channel_3/Y (BUFx24_ASAP7_75t_SL)
    3.12  335.83 ^ u_part3/clk (kvg_part)

Each span between channels is 220 um of M6 drawn 0.16 um wide under the
trunk's rule (the wire's paths carry it). The extracted span has 3.15 to 3.26
kohm and 24.6 fF; the tree stage's global route estimate of the same span had
0.91 to 0.98 kohm and 40.0 fF. Extraction gives the wide wire about 14.5 ohm/um,
more than the platform's 11.9 ohm/um for M6 at its minimum width of 0.032 um, so
the rule's width buys no resistance there, and the tree was balanced on a trunk
3.4 times less resistive than the one extracted. This is the same cause as the
156 ps by which the flat timing of an earlier pass found ``u_part3``'s registers
late. The tree stage must estimate the trunk as it is extracted, and then
balance the top region and the near partitions to the far ones. With the far
partition's view adding 271 ps at SS, that raises the mean latency towards the
goal of 650 ps at SS. Not done in this run.

Sign-off of the detailed route before its repair
------------------------------------------------

While the repair stage was worked on, the detailed route itself
(``7_route.odb``, commit 5c75b97's flow) was written out by
``flow/finish.tcl`` in a scratch folder and judged by ``signoff run`` with a
scratch copy of the top's configuration whose ``[files]`` point there, in two
runs (``--only``, so no sign-off): every layout and timing item, and ``drc``
alone.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  crossings    2 of 2 items passed, 70 s
   PASS  placement    4 of 4 items passed, 457 s
   PASS  rtl          7 of 7 items passed, 499 s
   PASS  parasitics   3 of 3 items passed, 514 s
   FAIL  electrical   7 of 13 items passed, 514 s
   FAIL  slack        29 of 36 items passed, 514 s
   PASS  corners      11 of 11 items passed, 514 s
   PASS  grid         7 of 7 items passed, 518 s
   PASS  power        3 of 3 items passed, 590 s
   PASS  lvs          7 of 7 items passed, 656 s
   PASS  macros       15 of 15 items passed, 849 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  exceptions   3 of 3 items passed, 900 s
   FAIL  clocks       6 of 10 items passed, 900 s
   PASS  constrained  19 of 19 items passed, 901 s
   PASS  sdc          20 of 20 items passed, 904 s
   PASS  routing      6 of 6 items passed, 1250 s
   PASS  levels       1 of 1 items passed, 0 s

The ``drc`` run passed as well, with the kit's deck on the merged GDS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3770 s

``goals`` gave an error only because the bench, which measures the row-pair
rate, was not in the run. ``rtl`` now passes on a routed top (6 of 25,125
compare points on random cycles), as do LVS, routing, the grid and IR drop
(2.09 %, 14.6 mV, against 2.5 %; the band's rails are tied). The misses:

.. code-block:: text

   fail setup/func/SS: -0.19784 ns, u_intake/read_pointer[0]_reg/QN to u_window/gen_entry[11].u_gate.u_icg/ENA; 902 of 14856 endpoints miss, by 56.07 ns in all
   fail hold/func/FF: -0.096473 ns, out3_ready to u_part3/out_ready; 42 of 14856 endpoints miss, by 0.5973 ns in all
   fail slew/func/SS: 513 pins over; worst u_fill/part_fill_data[1526]_reg/D 0.587 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.054627 ns (at most 0.04715), u_fill/port_data[138]_reg/CLK at 0.5017, mean 0.5563; 39 of 1094 port registers over
   fail slew/func/TT: 61.088 ps (at most 60), u_fill/stage_valid[1]_reg/CLK; 1 of 6192 pins over

``make flat-timing``, pointed at that run's netlist and SPEF and at the
partition's passing sign-off, timed both final netlists flat:

.. code-block:: text

   FAIL  setup all    WNS  -197.8 ps  TNS  -62224.3 ps   1146 endpoints below zero  worst u_intake/read_pointer[0]_reg/QN -> u_window/gen_entry[11].u_gate.u_icg/ENA
   FAIL  setup out_of WNS   -33.2 ps  TNS     -59.4 ps      2 endpoints below zero  worst u_part3/u_scheduler/req_credit_reg/QN -> u_distributor/credit_back_near[3]_reg/D
   FAIL  hold  all    WNS   -76.6 ps  TNS    -618.7 ps     52 endpoints below zero  worst out3_ready -> u_part3/u_skid/out_valid_reg/D
   pass  hold  out_of WNS     8.7 ps  TNS       0.0 ps      0 endpoints below zero  worst u_part0/u_skid/out_key[440]_reg/QN -> out0_key[440]

The setup lines are at SS, the hold lines at FF.

The scan shift simulation (``scripts/scan_shift_sim.sh``) on that
database and the partition's final one passed every chain::

   SCAN SIM PASS: kvg_top, 20 passed, 0 failed, 494 s

The project's clock report, flat, on the same files (``make clock-report
LEVEL=flat CLOCK_FROM=signoff``) shows the trunk's cost across the strip at
SS: each partition's registers are balanced to the top registers at its pins
within 12 ps, but those groups lie 100 ps apart from ``u_part0`` to
``u_part3``, and the trunk's last span arrives with 143 ps of slew:

.. code-block:: text

   FAIL  clock slew at 22798 pins of the tree, worst 143.4 ps at clkbuf_trunk_channel_3/A, 55 over 60.0 ps
   pass  19344 registers, insertion mean 582.0 ps, from 498.5 to 663.5 ps (skew 165.0 ps), goal at most 650.0 ps
   FAIL  port registers: 5566, from 501.7 to 655.9 ps, worst 80.3 ps from the mean at u_fill/port_data[138]_reg/CLK, 1652 over 47.2 ps (5% of 943.0 ps)
   pass  u_part0: registers at its pins 546.7 ps, 602 top registers at its pins 541.5 ps (498.5 to 550.1), +5.2 ps apart, window 30.0 ps
   pass  u_part3: registers at its pins 645.1 ps, 602 top registers at its pins 656.6 ps (524.6 to 663.5), -11.5 ps apart, window 30.0 ps

The SLVT share (``make vt-share`` on that database) is 5.54 % at the top and
2.08 % over the unit.

Figures of that run: 49,316 placed cells, 1,002,300 um of signal wire, 666,410
vias, 321.8 mW, mean clock latency 556.3 ps at SS, setup -197.8 ps at SS and
+45.9 ps at TT.

Repair on the routed top
------------------------

``make top-eco`` ran on the detailed route three times.

The first stopped in the unchain step with ``GRT-0703`` (no segment reaches
the pin position): ``remove_buffers`` with the incremental global route open on
a routed database. The step now takes a delay cell out on the database itself
(loads moved to its input net, whose wires are removed), so the incremental
route takes the joined net.

The second and third runs stopped in ``global_route -end_incremental`` after
32 and 35 minutes, in the router's maze passes over the 1,254 repaired nets
(a debugger's stack showed ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::updateDirtyRoutes``); a bound of five congestion passes did not
shorten it. The top's repair now routes every net globally again after its
edits, with the global route stage's settings (9 minutes), and the detailed
route takes the nets left without wires.

That fourth run:

.. code-block:: text

   [01:54:11] swapped 84 cells to SLVT, setup WNS -158.0 ps at SS
   [01:54:53] took out 41 hold delay cells on paths that miss setup
   [INFO RSZ-0038] Inserted 462 buffers in 471 nets.
   [INFO RSZ-0046] Found 140 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   [01:56:11] added 623 cells, resized or moved 3, routing 1254 nets again
   [02:05:31] 1254 nets without wires after the global route
   [INFO DRT-0199]   Number of violations = 8520.
   [INFO DRT-0199]   Number of violations = 1828.
   [INFO DRT-0199]   Number of violations = 1728.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 12.

The unchain step took out only 41 cells, since on the extracted wires most
chains still carry hold: it keeps a cell only where the hold slack through it
exceeds the margin plus twice the cell's fast delay. The hold repair could not
give the far partitions' inputs the 100 ps or more that the late trunk asks.
The detailed route went over the whole top, as the stage's comment warns,
stayed at 12 markers for several passes, and ended clean after 91 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [03:36:26] repair route: 0 DRC markers
   [03:40:37] worst register clock pin slew 74.3 ps over the corners

On the stage's own extraction (``eco`` report against ``eco_before``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the repair
     - After
   * - setup WNS / TNS at SS (ps)
     - -197.8 / -54,848.8
     - -181.5 / -33,060.4
   * - hold WNS / TNS at FF (ps)
     - -117.2 / -829.4
     - -83.2 / -3,858.3
   * - cells
     - 49,316
     - 49,898

``make top-final`` then wrote the final database and GDS from it (every one
of the 6,640 connected partition pins is connected in ``final.v``).

``signoff run signoff/kvg_top.toml --only ...`` on that final database (every
layout and timing item but ``drc``, which takes an hour here and was not run):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 156 s
   PASS  grid         7 of 7 items passed, 347 s
   FAIL  parasitics   0 of 3 items passed, 413 s
   OPEN  electrical   7 of 13 items passed, 414 s
   OPEN  slack        31 of 36 items passed, 414 s
   PASS  rtl          7 of 7 items passed, 457 s
   FAIL  lvs          6 of 7 items passed, 581 s
   OPEN  clocks       7 of 10 items passed, 743 s
   PASS  ir           2 of 2 items passed, 792 s
           fail SS: 1 of 54787 loaded nets have no or partial parasitics (unrouted or open?): clknet_region_0
           fail opens: 1 of 54807 nets open: clknet_region_0 (clkbuf_region_0/Y on M1 at 2.144 23.454 um does not reach clkbuf_pad_region_0_1/A)
           fail setup/func/SS: -0.1815 ns, u_intake/read_pointer[0]_reg/QN to u_window/gen_entry[11].u_gate.u_icg/ENA; 739 of 14856 endpoints miss, by 34.88 ns in all
           fail hold/func/FF: -0.064512 ns, out3_ready to u_part3/out_ready; 222 of 14856 endpoints miss, by 3.72 ns in all
           fail slew/func/SS: 295 pins over; worst u_fill/part_fill_data[617]_reg/D 0.9104 ns (at most 0.32)
           fail port_skew/func/SS/clk: 0.079177 ns (at most 0.04715), u_fill/port_data[138]_reg/CLK at 0.4565, mean 0.5356; 525 of 1094 port registers over

The repair's route left the region 0 clock net open at its driver's pin:
that net's wire has one path more than in ``7_route.odb``, so the repair
routed it again, and the two clock buffers on it kept their masters and
places. Why the net was routed again and left open was not found. With that
net open, region 0's registers have no clock wire parasitics, which the port
skew figure (525 registers over, against 39 before the repair) reflects. The
repair took setup from -197.8 to -181.5 ps and the slew misses from 513 to
295 pins, and hold from -96.5 to -64.5 ps at FF but from 42 to 222 endpoints.
The ``routing`` item then failed as well, on the clock nets only:

.. code-block:: text

   FAIL  routing      4 of 12 items passed, 1270 s
           fail rules/Metal_Spacing/M4: 7 ... clknet_trunk_channel_0 and net23321 at 185.728 73.044 um, ...
           fail rules/Metal_Spacing/M5: 3 ... clknet_trunk_channel_0 and net23319 at 400.452 74.726 um, ...
           fail rules/Metal_Spacing/M6: 2 ... clknet_trunk_channel_0 and net23666 at 225.834 76.336 um, ...
           fail rules/Min_Area/M5: 2 ... clknet_region_0 at 2.268 23.436 um, clknet_region_0 at 2.268 30.924 um
           fail rules/Short/M4: 2 ... clknet_trunk_channel_3 and inst:u_part3 at 857.526 73.368 um, ...

The detailed route before the repair passed the same item, so the repair's
route (a full global route followed by the detailed route of the bare nets)
disturbed the trunk and region nets, which carry the trunk's wide rule; the
detailed router counted no violation there. This is open with the open net,
and the repair's routing needs another way that leaves the clock nets alone.
``levels`` now passes on the routed top, so its pending row goes.

Tree stage on every net's estimate
----------------------------------

Two faults in the tree stage's timing explain most of what the third run left.

The stage times the tree on the clock nets' global routes, which a session of
its own routes and writes as SPEF. The main session ran
``estimate_parasitics -placement`` and then ``read_spef`` for each corner, and
the read took the place of the estimates for every net:
``report_parasitic_annotation`` on ``6_cts.odb`` counts 78 unannotated drivers
after the estimate and 53,386 after the read, and ``u_window/net17847`` (22
loads) shows 13.08 fF of wire after the estimate and none after the read. The
balance, the setup repair and the hold chains of the stage therefore saw no
signal wire at all. The worst path of the global route
(``u_intake/entry[247]_reg`` into ``u_window/gen_entry[11].u_gate.u_icg/ENA``)
arrives at 1,236.9 ps on the tree stage's parasitics and 1,458.4 ps on the
global route's, with the same cells, and its hold chain (an HB4 and an HB1,
168 ps at SS) had been placed at the head of the path on setup room that did
not exist: 825 of the global route's 840 setup misses would have passed
without their hold cells.

The clock-route session now writes one SPEF file with every net: the clock
nets from their global routes, every other net from its placement estimate
(``merge_spef`` in ``flow/kvg_top.cts.tcl``).

The second fault is the trunk's resistance (see "Clock trunk on extracted
wires"). The same session now takes the rule off the clock nets before the
estimate, so that the resistance is not divided by the rule's width, and
scales each net by the ratio of extracted to estimated figures for its kind,
measured by estimating the clock nets of the third run's ``7_route.odb`` in the
tree stage's way and comparing them with that route's extraction
(``eco_before.spef``), net by net and summed over each kind:

.. code-block:: text

   kind     nets   R extracted/estimate   C extracted/estimate
   ruled      18                  1.055                  0.655
   plain     402                  0.759                  0.894

   clknet_trunk_channel_0   estimate with rule 0.9 kohm, without 3.1 kohm, extracted 3.26 kohm

Run of commit 119b44b's tree and global route stages on the same
``5_repair.odb`` (``make top-cts``, ``make top-groute``):

.. code-block:: text

   [05:19:39] target 649.4 ps at SS, set by partition_3
   [05:21:40] pass 3: worst gate_u_window_gen_entry13_u_gate_u_icg at 635.0 ps, 10.9 ps from its aim, 159 pads
   [05:22:07] before repair: setup WNS -116.4 ps at SS, hold WNS -63.7 ps at FF
   [05:23:57] hold round 1: 1846 misses, 1517 chains of 1838 hold buffers, 0 ports left, 3 short of setup room
   [05:28:28] hold round 5: 3 misses, 0 chains of 0 hold buffers, 0 ports left, 3 short of setup room
   register_mean_latency_ps ss 619.1
   register_mean_latency_ps ff 420.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - This run
   * - hold buffers, first round
     - 4,268 (4,492 misses)
     - 1,838 (1,846 misses)
   * - tree stage end, setup / hold
     - +16.2 / -34.3 ps (no signal wires)
     - -30.3 / -13.2 ps
   * - global route overflow
     - 0 after 5 extra iterations
     - 0 after 3
   * - global route, setup WNS / TNS
     - -157.2 / -41,815 ps
     - -91.9 / -5,789 ps
   * - after the route stage's repair
     - -160.9 / -44,520 ps, hold +2.8 ps
     - -64.0 / -2,882 ps, hold -11.7 ps

The partitions are balanced with partition 3 now the latest (624.1 ps at SS,
450.4 ps at FF, against 411.3 ps for partition 0 at FF), so the mean latency
rises to 619.1 ps at SS against the goal of 650 ps. The worst path after the
route stage's repair is the window loop, ``u_intake/read_pointer[0]_reg``
through a 68-load buffer into ``u_window/entry_row[20]_reg``, 26 cells deep.

Detailed route of the fourth run
--------------------------------

The detailed route of that global route (``make top-route``, 8 threads) ended
with 0 markers in 82 minutes (``route 4923 s``), with 0 antenna violations.
The repair stage's extraction of it (``eco_before`` reports) reads:

.. code-block:: text

   setup_wns_ps -124.5     (u_intake/read_pointer[0]_reg into u_window/gen_entry[11].u_gate.u_icg/ENA)
   setup_tns_ps -12863.9
   hold_wns_ps -68.3       (out3_ready into u_part3/out_ready)
   hold_tns_ps -901.3
   max_slew: worst 593.5 ps at u_fill/part_fill_data[1518]_reg/D, against 320 ps

against -197.8 ps, -54,849 ps and -117.2 ps on the third run's route.

The trunk still arrives late at the far partition, by less. Extraction and the
tree stage's scaled estimate now agree on the trunk's wires within about 10 %
(``clknet_trunk_channel_1``: 3.3 kohm and 26.3 fF estimated, 3.57 kohm and
28.4 fF extracted), but the spans' delays at FF do not:

.. code-block:: text

   span (driver)             estimated   extracted (ps, FF)
   clkbuf_trunk_top_1             41.4        47.8
   clkbuf_trunk_channel_0         42.8        48.9
   clkbuf_trunk_channel_1         61.9        73.9
   clkbuf_trunk_channel_2         62.1        70.2
   clkbuf_trunk_channel_3         62.4        83.9
   u_part3/clk arrival           296.7       348.9

The estimate's network places its capacitance nearer the driver than the
extracted one, so equal totals give less delay. ``u_part3`` is clocked 52 ps
later than balanced, against about 150 ps in the third run, and its
``out_ready`` input needs 68 ps more hold at FF. The tree stage had already
read -25.2 ps there and left it: its hold chains found no setup room on that
input (the three "short of setup room" of its log). A calibration on the
spans' delays, not their totals, is the next step for the tree stage.

Repair of the fourth run's route
--------------------------------

The repair stage now keeps the incremental global route, with its congestion
passes bounded to 5 and overflow allowed: on the third run's route the 1,254
repaired nets took 12.8 minutes (a scratch run that stopped after the global
route), and on the fourth run's 1,546 nets 10.9 minutes, where the unbounded
route had run past 32 minutes. The incremental route leaves every other net
its old guides. The full global route of the third run's repair had given
every net new guides, and the detailed router then rewrote 63 clock nets that
the repair had not touched (49 on the trunk's rule, 14 leaf nets; a comparison
of each clock net's wire in ``7_route.odb`` and ``8_eco.odb``). Sign-off's
markers and the open lay on the ruled nets.

The first repair of the fourth run's route also took the guides off every
untouched clock net, so that the detailed router could not move them. The
router then stopped improving:

.. code-block:: text

   pass            0      1     2     3     4     5     6     7
   violations  10507    702   594   197   194   194   194   194

and the run was stopped in its ninth pass. The second took the guides off the
82 clock nets on the trunk's rule only (commit 4fd3e8f), and its router went
the same way (10,218, 651, 537, 196, then 194 in the fifth and sixth passes),
so it was stopped in its eighth pass as well, before the end of this record's
time. The 194 markers are therefore not on the leaf clock nets. Where they lie
was not found, since the router writes its marker file only when it ends; the
trunk and region nets that it may not move are the first suspects, because the
third run's repair, which let the router move every net, ended with none. The
repair on the routed top stays open, and the figures below come from the
fourth run's detailed route before any repair.

Sign-off of the fourth run's route before its repair
----------------------------------------------------

With no repaired database, the fourth run's ``7_route.odb`` went through the
final stage into a scratch folder (``flow/finish.tcl`` with ``ROUTED_ODB``
set to it) and was judged by a scratch configuration that differs from
``signoff/kvg_top.toml`` only in its ``[files]`` paths, with every check but
the function group, ``drc`` and the revision checks:

.. code-block:: text

   PASS  size, structure, equiv, crossings, placement, grid, power, rtl,
         macros, parasitics, corners, ir, lvs, exceptions, clocks,
         constrained, sdc, routing
   FAIL  electrical   fail slew/func/SS: 489 pins over; worst u_fill/part_fill_data[1518]_reg/D 0.5935 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.12445 ns, u_intake/read_pointer[0]_reg/QN to u_window/gen_entry[11].u_gate.u_icg/ENA; 324 of 14856 endpoints miss
                      fail hold/func/FF: -0.050123 ns, out3_ready to u_part3/out_ready; 12 of 14856 endpoints miss
   FAIL  levels       fail kvg_part: no run of its own has judged this GDS

``levels`` failed because the partition's final stage had been run again
that morning on the same routed database (its repair stage found nothing to
change, and ``final.v`` is byte-identical to the signed-off one), which gave
its GDS a new stream date. The partition's own sign-off was then run again
(``make signoff-kvg_part``): ``SIGNOFF PASS kvg_part: 28 passed``, in 10
minutes, with every recorded figure equal to the signed-off run's (no change
to ``runs/signoff.csv``). ``levels`` on the scratch top then passed
(``PASS  levels 1 of 1 items passed``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run, before repair
     - Fourth run, before repair
   * - setup at SS
     - -197.8 ps, 902 endpoints
     - -124.5 ps, 324 endpoints
   * - hold at FF
     - -96.5 ps, 42 endpoints
     - -50.1 ps, 12 endpoints
   * - slew pins over at SS
     - 513, worst 587 ps
     - 489, worst 593.5 ps
   * - port register skew
     - 54.6 ps
     - 28.1 ps (at most 47.2)
   * - clock slew at TT
     - 61.1 ps
     - 44.4 ps (at most 60)
   * - register latency at SS
     - 546.7 to 645.1 ps by partition group (flat clock report)
     - 633.9 ps mean (goal at most 650)
   * - IR drop
     - 2.09 %
     - 1.95 % VSS, 1.94 % VDD (at most 2.5)
   * - placed cells
     - 49,316
     - 46,103

The project's own checks on the same files: scan shift through the 20 chains
passes (``make scan-sim-top-final`` on the scratch database, 439 s), the SLVT
share is 7.54 % at the top and 2.68 % over the unit (``make vt-share``), and
flat timing (``make flat-timing FLAT_FROM=signoff`` on the scratch run) reads
setup -124.5 ps at SS and hold -57.3 ps at FF (17 endpoints, ``out3_ready``
into ``u_part3/u_skid/out_valid_reg``). DRC was started on the same GDS
beside these runs (``--only drc``, 3 cores); it had judged 143 of its 321
windows after 48 minutes and was stopped unfinished, so DRC of the fourth
run's layout is not known.

Landing test
------------

A clean clone of commit 706e7da ran ``.ci/run`` with an empty HOME, pinned to
four cores: 10 of 10 steps passed, 3,736 s in all.


A clean clone of commit d257b70 (the last flow change of this record) ran
``.ci/run`` with an empty HOME, pinned to four cores: 10 of 10 steps passed,
3,502 s in all, of which ``top-synth`` (which builds the partition through its
views first) took most. An earlier clean clone of commit 50c5a0f had passed
10 of 10 in 3,672 s.
