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

Not done
--------

Timing repair after the tree, routing, GDS, the final netlist and its partition
pin check, and the sign-off run of the top were not run. The clock report of
the own checks was not run on this database.
