Top global route: M6 over the partitions
========================================

The port band and the channel stages (commit 4aa4a3a) did not bring the M6
overflow down by themselves. Three global routes of that placement, each with
the first-pass tree and overflow allowed (ten congestion passes, 4 threads),
found the cause.

.. list-table::
   :header-rows: 1

   * - Run
     - M2
     - M4
     - M6
     - M7
     - Total
   * - clean run of ac14f16, for comparison
     - 7,728
     - 3,420
     - 19,899
     - 0
     - 31,047
   * - channel stages at their pins' height, M6 adjustment 0.25
     - 2,947
     - 1,549
     - 19,404
     - 3
     - 23,903
   * - the same, M6 adjustment 0 over the partitions only
     - 4,800
     - 1,649
     - 27,964
     - 0
     - 34,413
   * - the same, M6 adjustment 0 everywhere
     - 368
     - 0
     - 159
     - 0
     - 527

Diagnosis
---------

Of the 10,000 congested places that the report lists, every one is on a
horizontal edge over a partition or a channel, and 79 % have a capacity of three
tracks. Global routing counts 2,066,805 M6 resources over the die, about 4.3
tracks in each 0.57 um of height, and the 0.25 adjustment leaves 3. The
partitions' fill pins lie in 49 um of their west edge (``fill_data`` from 85.3
to 134.4 um, 0.096 um apart), so the fill bus asks for about ten tracks a
micron where global routing gives five.

The detailed router sees the real track grid, 2,312 M6 tracks over the die's
height less the 56 power straps. On the first-pass route of ac14f16 it left 32
M6 spacing markers after its first pass, with 19,899 global overflow on M6, so
the shortage is in the global router's model, not on the layer.

The region adjustment of the second row raised the M6 resources to 4,087,346
but still reported a capacity of three on the congested edges, and the
overflow rose. It is not used.

Fixes
-----

- M6 keeps its full capacity in global routing (``layer_adjustments`` in
  ``flow/kvg_top.backend.tcl``). Over the partitions it carries only straight
  buses, which need no room for pin access.
- The fill bus is spread over the north 86 um of the die (60 to 145.8 um), in
  the bit order of the pins, about six wires a micron against the 7.5 that M6
  then gives. Each fill stage stands at its bit's spread height, so the bus
  runs straight from one channel to the next, and each stage's driver reaches
  its partition pin by a vertical wire inside the channel, at most 28 um long.
  The distributor and reset stages, whose pins lie below 65 um, stay at their
  pins' height. This departs from placing every stage at its pin's height,
  because at that height the bus needs more M6 capacity than global routing
  counts there, even with no adjustment.

The next run takes both.

Run with both fixes
-------------------

Commit bfcc586 with the first-pass tree, and commit aabf822 with the rebuilt
tree, both at 4 to 8 threads on 4 cores with 50 congestion passes and no
overflow allowed. Both runs were stopped in the repair of the global route
stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - First-pass tree
     - Rebuilt tree
   * - global route overflow
     - 0 (M6 usage 38.0 %)
     - 0
   * - setup at SS before the repair
     - -688.7 ps
     - -721.1 ps
   * - hold at FF before the repair
     - -126.5 ps
     - -9.8 ps

With no overflow left, the worst setup paths are the distributor's far stages
behind the channel repeaters. On the rebuilt tree the path from
``u_distributor/_2831_`` to the far stage of ``u_part3`` reads::

    u_distributor/place22741/Y (BUFx3)     293.3  1124.5
    channel_repeater_177/Y (BUFx8)          57.9  1225.0
    channel_repeater_178/Y (BUFx8)         511.8  1736.8
    u_distributor/_2124_/Y (OA21x2)        433.3  2170.2

Read with each input pin on the first global route's database, one span from
a repeater in channel 1 to the one in channel 2 takes 90.5 ps of wire and
arrives with 274.6 ps of slew, and the next repeater then takes 91.1 ps::

    channel_repeater_165/Y (BUFx8)    52.0   49.2   56.1  1662.0
    channel_repeater_166/A            ...   274.6   90.5  1752.5
    channel_repeater_166/Y (BUFx8)    53.3   58.4   91.1  1843.6

A 222 um span of M6 at its plain width (11.9 ohm/um) is about 2.6 kohm, and the
guides add some 70 um of M5 where the span changes height. The architecture's
80 ps for a crossing needs a wider wire. The first segment, from the top region
to channel 1, also has no repeater of its own, and the placer's BUFx3 there
drives 41 fF at 188 ps of slew.

The setup repair of the global route stage was stopped both times after 13
minutes in its first pass.

Wide rule on the repeater spans
-------------------------------

The next run (commit 9fc78de) gave each span that a repeater drives a wide rule
(0.16 um on M6 and M7, 0.12 um on M4 and M5, single spacing), and started every
chain with a repeater at the east edge of the top region, 494 repeaters in all.
The tree and its repair were as before (setup -30.1 ps and hold -60.9 ps before
the tree's repair). Global routing then stopped at once::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (723, 130) usage=65447 limit=3300

Its congestion report lists 10,454 congested places, 4,227 of them with repeater
spans among their nets, such as ``capacity:4 usage:206 overflow:202`` for five
nets, three of them spans. The global router counts about 40 tracks of usage
for each span on the wide rule, where 0.16 um with single spacing takes three
M6 tracks, so the rule cannot be judged at global route. The rule was taken
out again.

Two more runs kept the repeater at the top region's east edge. The first
(commit 1b0afbd) also had the tree's wide rule on the 40 tree nets that drive
only buffers, which the tree took to cut its clock slew misses from 29 pins to
6. The second, the same flow with that rule taken out of the tree, had only
the extra repeaters. Neither global route had left its extra iterations after
13 to 20 minutes (17 and 20 of 50, where the run with neither change ended with
no overflow after 13), so both were stopped. The extra repeaters
and the tree's wide inner rule are out of the flow again, which is then the
flow of the run with both fixes above. The spans' delay and the 6 to 29 clock
pins over 60 ps of slew stay open (pending list).

The flow with both taken out again (commit c90f255) was run once more from
global placement, at 8 threads on 7 cores. It repeated the run with both fixes
above: setup -8.3 ps and hold -36.9 ps after the tree's repair, and a global
route with no overflow after 13 extra iterations::

    [09:07:35] global route: 0 congested places

Resistance-aware layer assignment
---------------------------------

The global route of that run (the same 6_cts.odb, commit c90f255) was repeated
in a session of its own with ``global_route -resistance_aware``, at 7 threads
on 7 cores, and its guides were read net by net. The plain route of the spans
is the cause of their delay. On the global route database left from the port
band runs of commit 4aa4a3a (overflow allowed, written at 05:25), the span
from ``channel_repeater_177`` to ``channel_repeater_178`` drops to the port
band and runs under ``u_part1`` on M2 for 210 um::

    M3 410400 0 410970 53010
    M2 414960 570 520980 1140
    M2 520410 0 525540 570
    M2 524970 570 622440 1140

M2 has 46 ohm/um against 11.9 on M6, so the span reads about 500 ps where
the architecture's figure is 80 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plain (run of 09:07)
     - Resistance-aware
   * - overflow
     - 0
     - 0
   * - global route time, 7 to 8 threads
     - about 13 min
     - 1,055 s
   * - setup WNS at SS before repair
     - -721.1 ps
     - -165.5 ps
   * - setup TNS at SS before repair
     - -58,246.6 ps
     - -14,040.3 ps
   * - endpoints below zero
     - 1,085
     - 592
   * - channel spans with more than 20 um of M2 to M4
     -
     - 32 of 648 repeater nets

With resistance-aware assignment the distributor's far stages are no longer
among the worst paths (their worst is -29.6 ps, into ``u_slots``). The worst
endpoints are in the top region, by pairs of units::

    u_intake -> u_block_table.u_macro   49   -165.5
    u_intake -> u_window               201   -108.9
    fetch_ready -> u_fetch              44   -106.5
    u_window -> u_translate            123    -32.8

Two causes stand behind them. The window's entry clock gates each drive a
tree of their own, so a gate takes its clock 150 ps ahead of its registers
(473.6 ps against 623.4 ps at SS), and that lead, with the gate's 70 ps of
setup, comes off the match logic's cycle. The hold chains of the tree stage
stand in front of the endpoint, on the long path too: two HB4 cells take
230 ps at SS on ``fetch_ready`` into ``u_fetch/_1081_``, and an HB4 and an HB3
take 225 ps on the block table's address, where the chain sizing assumed 80 ps
for an HB4.

Fixes taken into the next runs: ``-resistance_aware`` in the flow's global
route (``route_global_args``), hold chains placed in front of the load pin on
the short path that has the most setup room, and the chain cells' slow delays
as read at global route (46 to 115 ps). Splitting each clock gate beside its
register clusters was tried as well and taken out again (top clock tree
record).

Run of commit 40d8fe1
---------------------

The flow as committed in 40d8fe1 (resistance-aware global route, hold chains on
the short path, slew and capacitance repair only at global route) was run from
synthesis with ``make top-groute`` at 8 threads on 8 cores. The global route
stage took 2,546 s, of which about 20 minutes are the router's 13 extra
iterations, which run on one thread.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - Global route, before repair
     - After repair_design
   * - setup WNS at SS
     - -82.2 ps
     - -161.7 ps
     - -158.1 ps
   * - setup TNS at SS
     - -352.1 ps
     - -34,252.0 ps
     - -35,291.3 ps
   * - hold WNS at FF
     - -28.9 ps
     - +1.1 ps
     - -0.8 ps
   * - cells
     - 50,750 (6,896 hold buffers)
     - 50,750
     - 51,933
   * - overflow
     -
     - 0
     - 0

``repair_design`` found 651 slew misses and mended them with 1,183 buffers.
The 741 endpoints below zero before the repair, by start and end unit::

    rst_n -> u_fetch                 5   -161.7
    fill_data[] -> u_fill          321   -116.4
    fill_beat[] -> u_fill            6    -98.7
    u_intake -> u_window           100    -87.5
    fetch_ready -> u_fetch          27    -60.2
    u_window -> u_translate        177    -47.2
    u_distributor -> u_slots        86    -26.6

Most of the misses are inputs. On ``fill_data[445]`` the port's wire to the
first chain cell takes 143.1 ps and the two HB4 cells 268 ps, against a
reference pin (``spare_62/CLK``) clocked 68.5 ps after the capturing register
at SS. The chain went in front of the port buffer, the pin with the most setup
room on the short path, and the legalizer moved its cells away from the port.
The causes are those of the tree record: the spread of the tree between SS and
FF sets each input's hold need, and the chains then eat the setup budget.

The detailed route was started on this database with setup at -158.1 ps, so
that routing, DRC and LVS can be judged while timing stays open.
