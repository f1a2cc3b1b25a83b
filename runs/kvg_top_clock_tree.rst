Top clock tree
==============

This run built the clock tree of ``kvg_top`` with ``flow/kvg_top.cts.tcl``
(``make top-cts THREADS=4``) on the placement of the distributor with one far
stage per partition. The partitions were read through their present views,
written from the placed partition with an ideal clock. Slack is at SS and FF
with placement parasitics and propagated clocks, so all figures are estimates.

The tree builder clocks the top's registers and the two SRAMs, which hang on
the leaf nets of flops that stood in at their clock pins during the build. The
partitions' clock pins get a trunk of their own from the clock port, with a
repeater in each channel and a pin buffer west of each partition. Pad chains at
the root of the register tree and in front of each pin buffer then bring each
partition's registers to the mean arrival of the top registers on its boundary
paths (602 for each partition). The present views give 3,101 ps (SS) of clock
tree path, longer than a period, because they were written before the partition
had a tree, so the stage balances them at zero latency. A view from the routed
partition will be balanced at its own figure.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean register latency
     - 891.4 ps
     - 583.9 ps
   * - partitions against their boundary registers
     - -0.7, +6.1, +10.3, -0.5 ps
     - -16.2, -4.3, -14.7, -27.7 ps
   * - spread of the boundary registers, worst partition
     - 736.5 to 1,117.5 ps
     - 499.2 to 805.7 ps
   * - SRAM clock pins
     - 844.4 and 864.7 ps
     - 598.3 and 602.3 ps
   * - setup WNS (TNS) at SS, hold WNS (TNS) at FF, no repair
     - -341.0 ps (-87,152.9 ps)
     - -280.4 ps (-356,897.9 ps)

The pads are one BUFx2 at the root and 21, 16, 13 and 6 in front of the four
pin buffers. The stage took 4 minutes without repair. Cells are 38,430 and
utilization 84.82 %.

Cause of the misses
-------------------

The clock enters at the west edge and reaches registers up to 1,050 um east, in
the channels, so the builder pads the whole tree to about 890 ps at SS. The
gated fill stages span two channels each under one clock gate, and their
registers spread over 240 ps. Clock gates sit 150 to 390 ps ahead of their
registers, so the worst setup path is ``fetch_ready`` into the enable of
``u_fetch/gen_entry[2].u_gate.u_icg`` at -338.6 ps. The worst clock slew is at
``u_part0/clk`` (675.8 ps), whose present view gives the pin 515.8 fF.

Setup repair on this tree ran 45 minutes without ending its first pass and was
stopped, so the stage now skips repair (``cts_repair 0``). The tree needs gates
placed beside their registers, or one gate for each channel, before repair can
close it.

Tap tree
--------

The stage now clocks the top's registers from the trunk itself. Every clock
sink lies in one of four regions: the top region west of ``u_part0`` (region
0) and the channel west of each other partition (regions 1 to 3). Each region
gets a tap buffer at the middle of its sinks, fed from the trunk where it
passes, and the tree builder builds a tree under each tap and under each clock
gate (``clock_tree_synthesis -clk_nets``). A gate whose registers lie in two
regions is cloned, one gate per region, with the same enable and test enable.
Pad chains in front of each tap and each partition pin buffer then bring the
regions to one latency at SS, set in the first pass, and each partition to the
mean of its own boundary registers.

Figures of the ``make signoff`` run of commit 86fe489 (``make top-cts``, 8
threads, routed partition views), before any repair:

.. code-block:: text

   31 gated clock nets, 2 of them from gates cloned into another region
   region 0: 2387 clock sinks, tap at 132.2 50.5 um
   region 1: 70 clock sinks, tap at 406.6 34.7 um
   region 2: 71 clock sinks, tap at 630.4 37.8 um
   region 3: 68 clock sinks, tap at 853.1 33.9 um
   the ss partition view gives 332.4 ps of register latency
   pass 1: regions 395.9 535.6 618.1 779.2, partitions 561.6 696.9 829.7 940.2 ps at SS, tap pads 0 0 0 0, pin pads 0 0 0 0
   pass 6: regions 947.9 934.2 943.8 941.2, partitions 1015.0 932.4 935.8 938.4 ps at SS, tap pads 30 22 18 9, pin pads 25 13 6 0
   before repair: setup WNS -251.6 ps at SS, hold WNS -77.0 ps at FF

At FF the same tree puts each partition 33.5 to 61.6 ps after its boundary
registers, since the BUFx2 pads and the partition's own tree scale
differently between corners. Mean register latency is 942.0 ps at SS and 555.6
ps at FF, the SRAM clock pins 951.4 and 943.8 ps at SS. The worst register
clock slew is 86.0 ps, at the spare flop ``spare_69``.

Before the taps, the tree over the whole strip gave -341.0 ps and -280.4 ps.
The trunk itself is what sets the latency now: 779 ps reach region 3 at SS, 380
ps more than region 0, over unbuffered spans of about 220 um across each
partition, so every nearer region is padded to meet it. The worst setup paths
are still ``fetch_ready`` into the enables of the ``u_fetch`` clock gates
(-251.6 ps into ``gen_entry[0]``): the port's budget counts
from the register mean, and a gate sits about 300 ps earlier at the root of its
own tree. The worst hold paths are inputs into the gated fill registers, which
come about 70 ps after the mean: ``scan_in[16]`` into ``u_fill/_6243_`` at
-77.0 ps, and the ``fill_data`` inputs (-82.2 ps in the scratch run).

Repair after the tree
---------------------

Both repairs are off in this pass (``cts_repair_setup`` and
``cts_repair_hold``). Setup repair on the first tree ran 45 minutes without
ending a pass. Hold repair on the tap tree, in a scratch run, started at -136
ps WNS (margin included) and -156.6 ns TNS at FF and had not ended its first
pass after 6 minutes, so it was stopped.

A finding on the flow's constraints: for one run the flow clocked each
partition pin early by the view's latency while clocks were ideal. The timer
already offsets a block's arcs by the view's clock tree delay there, so that
counted it twice (``out0_ready`` into ``u_part0`` read -153.6 ps at placement
and +178.8 ps without it). Commit 68ae3c0 takes it out; the ``make signoff``
run of commit 86fe489 still placed the top with it, so its placement repair
chased those unfixable port paths.

Not done
--------

A tree whose trunk does not set the latency (a centre-fed tree, or repeaters
with wider wires over the partitions), clock gates cloned nearer their leaves
so that gate enables keep their time, and balance at FF as well as SS.
