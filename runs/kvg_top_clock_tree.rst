Top clock tree
==============

The top's tree is built by ``flow/kvg_top.cts.tcl`` (``make top-cts``), with
its settings in the clock tree, trunk, balance and repair sections of
``flow/kvg_top.backend.tcl``. The scripts find the partitions by their master
and the channels from the partitions' edges, so they serve the floorplan with or
without the south port band.

The tree
--------

The clock enters on the west edge. A root buffer stands beside the port, a
repeater halves the run across the top region, and one buffer stands in the
channel west of each partition at the height of the partition's clock pin. Each
channel buffer drives that pin and the span of M6 over the partition to the next
channel. Every trunk net carries the rule ``clock_trunk``: 0.16 um on M6 and M7
and 0.12 um on M4 and M5, from the kit's width tables, with double spacing on
every layer. The trunk buffers are ``BUFx24_ASAP7_75t_SL``.

The top's clock sinks fall into four regions: the top region west of
``u_part0`` (region 0) and the channel west of each other partition (regions 1
to 3). Each region has a buffer beside the trunk buffer that feeds it, and
under it a register tap at the middle of the region's registers and a gate tap
for its clock gates. The tree builder builds a tree under each tap and under
each gate (``clock_tree_synthesis -clk_nets``). The two SRAMs are replaced by a
stand-in flop during the build, and each then hangs on its stand-in's leaf net
through a buffer of its own, since the SRAM's 25 fF clock pin would slow the
leaf's edge past the slew limit.

A clock gate whose registers lie in two regions is cloned, one gate in each
region. The clone's ``CLK``, ``ENA`` and ``SE`` pins join the same nets as the
original's, and an ICG's gated clock is a function of those three nets alone,
so every register sees the same gated clock as before. An equivalence check that
matches registers by name finds each register's clock to be that same function.
A gate that the floorplan fixed beside its channel stage stays where it is and
keeps the registers of its own region.

Balance
~~~~~~~

Every register group is brought to one latency at SS: the registers under each
region's tap, the registers of each gate, and each partition, whose registers
come the view's latency after its clock pin (332.4 ps at SS and 227.4 ps at FF
in the present views). The latest partition sets the target, which is
``u_part3`` at the far end of the trunk. Each earlier group gets a chain of
``BUFx12_ASAP7_75t_SL`` pads in front of its tap, gate or clock pin, and the
groups of one region share a chain in front of the region buffer. The stage
measures on globally routed clock nets: a second session routes only the clock
nets and writes their parasitics, which are read over the placement estimate of
the signal nets, and the chains are set again until every group is within 12 ps
of the target, for at most eight passes.

The pads are lightly loaded SLVT cells on purpose. Their delay scales from SS to
FF by about 0.67, close to the partition view's 0.68, so a balance set at SS
also holds at FF. A trial tree with ``BUFx2`` pads (0.60) and LVT tree cells
put the top's registers 41 ps before the partitions' at FF.

Goals of the clock report
-------------------------

``make clock-report LEVEL=kvg_top`` (``CLOCK_FROM=cts`` by default) reads the
stage's netlist and its routed clock nets' parasitics, one session for each
mode and corner, and fails where one of these is missed:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bar
     - Where
   * - mean register latency
     - at most 650 ps
     - SS, ``func``
   * - a partition's registers against the top registers at its pins
     - within 30 ps
     - every corner, ``func``
   * - port registers against the mean of all registers
     - within 47.2 ps (5 % of the period, sign-off's bar)
     - every corner, ``func``
   * - slew at every pin of the tree (buffers, gates, register and macro
       clock pins)
     - at most 60 ps
     - every corner, ``func`` and ``shift``

Sign-off's slew bar of 60 ps applies at TT. The report holds the tree to it at
SS and FF too, and ``CLOCK_FROM=signoff`` adds TT. At the top level a partition's
registers are its clock pin's arrival plus the view's latency, and flat
(``LEVEL=flat``) they are its own registers at its pins.

Repair after the tree
---------------------

Setup repair runs first, with a margin of 10 ps, at most 5 tries an endpoint
and 2,000 in all, on the worst 20 % of the failing endpoints. Hold is then
repaired with chains of the kit's hold buffers (``HB1xp67`` to ``HB4xp67``,
RVT) and a margin of 10 ps. Each round reads every pin that misses hold at FF
once, sizes a chain for each from its hold slack and its setup slack at SS, and
legalizes once. Two rounds are run. Output ports are left to the route stage.
Signal nets carry their placement estimate in both repairs, and clock nets their
routed parasitics.

Every input needs about 70 ps of hold at FF, because its budget's reference
register and the register that captures it are clocked apart by the 5 % derates
over the whole tree. That is why about 5,500 hold buffers go in.

Runs
----

The stage runs were made with ``make top-cts THREADS=8 TOP_THREADS=4`` on four
cores, on the floorplan with the south port band and the fixed channel stages,
and the partition views of the clean run of commit ac14f16. The trial trees ran
the stage's script from a scratch copy with repair off, on the placement before
the port band. The clock report ran with ``make clock-report LEVEL=kvg_top``.

Cause of the first tree's latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass fed the partitions over unbuffered spans of about 220 um of
default-width wire, so region 3 was reached 380 ps after region 0 and the whole
tree was padded to about 940 ps. In a trial tree on the wide rule one span took
about 48 ps from buffer to buffer. The trial also showed that the router takes
the top region's part of the trunk on M4 rather than M6, where the default width
gave 266 ps of slew at the first channel buffer, so that part now has the 0.12
um rule on M4 and M5 and a repeater halfway. With a 0.288 um rule on M6 the router
found no room for the trunk there and sent it over M2 and M3, so the rule stays
at 0.16 um.

A later run showed that the target must come from a partition. A fixed
clock gate of the fill bus stood in channel 3 with two of its registers in
channel 2, so its branch reached them at 1,118 ps and set the target for the
whole tree. The gate now keeps the registers of its own channel, and a clone in
channel 2 takes the other two.

Hold repair
~~~~~~~~~~~

``repair_timing -hold`` found 5,446 endpoints with hold misses (worst -83.9 ps
with the margin, at ``u_translate/_4610_/SI``) and had not ended its first pass
after 18 minutes, once with and once without the kit's hold buffers allowed. It
was stopped both times. The stage's hold chains took 80 to 103 s for both
rounds together, as in the run of commit f492a88:

.. code-block:: text

   [05:59:42] before repair: setup WNS -27.9 ps at SS, hold WNS -68.3 ps at FF
   [05:59:42] tree built and balanced in 276 s
   [05:59:57] setup repair took 15 s
   [06:00:35] hold round 1: 5675 misses, 4420 chains of 5383 hold buffers, 1255 ports left, 0 short of setup room
   [06:01:17] hold round 2: 1642 misses, 386 chains of 386 hold buffers, 1255 ports left, 1 short of setup room

Slew
~~~~

With the tree builder's own sizing, 41 pins of the tree were over 60 ps at SS,
almost all of them leaf buffer inputs under the fill port's gate
(``u_fill/port_clk``), with 93.5 ps at worst. Their slew was no better at FF, so
the wire set it, and sizing the drivers up to ``BUFx24`` left 29 pins over.
The trunk's rule on the 39 tree nets that drive only buffers brought that to 6
pins. The last ones are the clock pin of the fill stage 0 gate (76.6 ps), at
the end of the gate tap's wire from the middle of the top region, four register
clock pins and one leaf buffer input, of 61.7 to 66.5 ps.

Result
~~~~~~

The final run is that of commit 90c0de2 (stage 845 s at 4 threads, of which
the balance took 613 s). The figures before are the clean run of commit
ac14f16 (tree without repair, placement parasitics). After it, signal nets carry
their placement estimate and clock nets their routed parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ac14f16
     - Commit 90c0de2
   * - mean register latency, SS and FF
     - 930.8 and 550.3 ps
     - 592.0 and 390.4 ps
   * - regions 0 to 3 at SS
     - padded to about 940 ps
     - 590.1, 595.8, 585.9, 581.4 ps
   * - regions 0 to 3 at FF
     - not measured
     - 387.5, 400.3, 396.5, 394.8 ps
   * - partitions 0 to 3 at SS (pin and view)
     - padded to about 940 ps
     - 599.7, 590.4, 601.8, 591.7 ps
   * - partitions 0 to 3 at FF
     - not recorded
     - 404.2, 401.0, 411.6, 409.5 ps
   * - partitions against the top registers at their pins, SS
     - ``u_part3`` 156 ps after ``u_part0`` (extracted)
     - +6.4, -8.3, +7.3, +2.0 ps
   * - the same at FF
     - not measured
     - +15.6, +5.7, +16.5, +13.9 ps
   * - port registers, worst from the mean, SS and FF
     - 65.0 ps at sign-off (SS)
     - 16.4 and 13.9 ps
   * - clock slew, worst, SS
     - 77.8 ps at sign-off (TT)
     - 76.6 ps, 6 pins over 60 ps
   * - setup WNS (TNS) at SS
     - -222.8 ps, no repair
     - -9.5 ps (-30.3 ps)
   * - ``fetch_ready`` into the ``u_fetch`` gate enables
     - -222.8 ps
     - +21.1 ps
   * - hold WNS (TNS) at FF
     - -82.7 ps, no repair
     - -2.0 ps (-21.3 ps)
   * - cells
     - 38,409
     - 48,944, of them 767 tree buffers, 137 pads and 5,480 hold buffers

The clock report's lines at SS for this run:

.. code-block:: text

   FAIL  clock slew at 7792 pins of the tree, worst 76.6 ps at u_fill/gen_stage[0].u_gate.u_icg/CLK, 6 over 60.0 ps
   pass  6192 registers, insertion mean 592.0 ps, from 565.5 to 609.9 ps (skew 44.4 ps), goal at most 650.0 ps
   pass  port registers: 1096, from 577.1 to 608.4 ps, worst 16.4 ps from the mean at u_fill/_6050_/CLK, 0 over 47.2 ps (5% of 943.0 ps)
   pass  u_part3: registers at its pins 591.7 ps, 602 top registers at its pins 589.7 ps (580.0 to 598.8), +2.0 ps apart, window 30.0 ps

The remaining setup misses are the four ``out*_ready`` inputs into the
partitions (-9.5 ps at ``u_part1``), whose 380 ps budget now also crosses the
port buffer in the south band. The remaining hold misses are ``out*_value``
outputs, which the stage's hold chains leave out.

The report was seen to fail on a bad input: on the placed netlist, which has no
tree, it failed 9 goals at SS and 8 at FF (``the clock port drives 2569
register clock pins with no tree between``, mean 4,861.4 ps at SS).

At global route
~~~~~~~~~~~~~~~

``make top-groute`` (overflow allowed, no repair, M6 adjustment 0.25) on the
tree of an earlier run, which had neither the sized clock drivers nor the wide
rule on the inner nets (setup -12.3 ps and hold -3.2 ps after the stage), took
949 s and left a total
overflow of 65,006, 57,487 of it on M6. Hold was then met at FF (+9.0 ps).
Setup read -938.2 ps at SS (TNS -152,555 ps), on distributor paths through the
channel repeaters whose detoured nets took 526 ps a stage:

.. code-block:: text

     40   46.3  148.0  592.5 1466.7 ^ u_distributor/place22672/Y (BUFx5_ASAP7_75t_L)
      1   50.7   76.2  526.1 2096.2 v channel_repeater_126/Y (BUFx8_ASAP7_75t_L)

Their clocks were 636.9 ps at the launch and 598.3 ps at the capture, so the
miss is the overflow on M6 and not the tree.

Not done
--------

- Six pins of the tree are still over 60 ps at SS. The fill stage 0 gate
  needs a gate tap nearer to it, or a buffer in front of its clock pin.
- The balance does not settle for the fill port gate's registers, which move by
  about 28 ps a pad and stay 14 ps from the target, so it runs all eight
  passes. A tolerance of 15 ps or a smaller pad for the gate groups would end
  it after three.
- The clock nets are routed globally and their parasitics estimated from the
  routes. No clock net was routed in detail or extracted, since no detailed
  route of the top was run.
- The shift mode's slew was read on the run before the last one only (the same
  29 pins as in the functional mode). TT was not read, since the stage writes
  no TT parasitics.
- No flat clock report (``LEVEL=flat``) and no sign-off were run on this tree.
  A global route of the final tree was stopped after 20 minutes unfinished.

Split clock gates and hold chains on the short path
---------------------------------------------------

The run after the resistance-aware global route (top global route record)
showed the window's entry gates taking their clock 150 ps ahead of their
registers, and hold chains of the tree stage sitting on long paths. Two changes
to ``flow/kvg_top.cts.tcl`` followed, on the flow that names flops after their
registers (commit bb2a923), at 8 threads on 8 cores:

- Each clock gate is split into one copy per cluster of at most 12 of its
  registers (``gate_split_size``), placed at the cluster's centre with the
  same enable and test enable: 30 gates became 437.
- A hold chain goes in front of the load pin on the miss's short path with the
  most setup room, not always in front of the endpoint. The worst misses are
  sized first, and a miss whose path already passes a planned chain counts its
  delay. The chain cells' slow delays are those read at global route.

.. list-table::
   :header-rows: 1

   * - Figure after the stage
     - Run of c90f255
     - Split gates, first chain rule
     - Split gates, chains not stacked
   * - clock gates
     - 30
     - 437
     - 437
   * - balance pads
     - 137
     - 1,608
     - 1,608 (about)
   * - hold buffers
     - 5,769
     - 7,374
     - 7,309
   * - setup WNS at SS
     - -8.3 ps
     - -109.3 ps
     - -88.3 ps
   * - hold WNS at FF
     - -36.9 ps
     - -33.7 ps
     - -33.7 ps
   * - cells
     - 48,944
     - 54,113
     - 54,048

The split did not pay. Each gate group is still padded up to the balance
target in front of its gate, so the 407 new groups took about 1,470 more
``BUFx12`` pads, and the tree builder still puts two buffer levels under a
gate of 12 registers. The worst setup paths after the stage are inputs whose
hold chains stand on both their short and their long paths::

    rst_n (in)                         2.3  1129.6
    hold_1_1648/Y (HB4xp67)           97.5  1227.2
    hold_1_1649/Y (HB1xp67)           36.2  1263.4
    ...
    hold_1_302/Y (HB4xp67)           103.2  1412.1
    hold_1_303/Y (HB3xp67)            82.2  1494.3
    u_fetch/valid[2]_reg/D                  1559.1   slack -83.8 ps

The inputs need that much hold because the budgets' reference pin, which the
sign-off SDC library picks as the register nearest the mean arrival at every
corner, is a fill stage register in channel 1
(``u_fill/part_fill_data[539]_reg``, 622.8 ps at SS and 362.0 ps at FF),
while a register of the top region's tap arrives at 578.1 ps at SS and 439.7
ps at FF. Branches with long wires (pad chains strung along the die, heavily
loaded leaves such as ``clkbuf_leaf_203_clknet_tap_0`` at 53 ps at FF and 59 ps
at SS) scale far less from SS to FF than the gated fill branches, whose delay
is mostly cells, so a tree balanced at SS is 30 to 80 ps apart at FF. That
spread, not the OCV derate alone, is why every input needs 70 to 90 ps of hold.

The global route of this tree read -377.3 ps at SS before repair, on the
enable of the fill port gate, which now drives 64 split gates over the west
edge with one ``AND2x2`` (105 fF, 958 ps of slew). Its setup repair with global
route parasitics again had not ended its first iteration after 11 minutes and
was stopped.

The split was taken out of the flow again; the chain rule stays. A split that
could pay would leave input-driven gates such as the fill port's whole, drive a
split gate's registers without a tree of its own, and pad the gate taps once
per region instead of once per group. The spread between SS and FF needs a
balance that reads both corners, or branches with the same share of wire.
