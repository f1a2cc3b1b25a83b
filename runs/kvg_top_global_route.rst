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
