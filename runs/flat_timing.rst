Flat timing of the final netlists
=================================

``make flat-timing FLAT_FROM=signoff`` links both levels' final netlists as one
design, reads the top's SPEF and the partition's SPEF under each of the four
instances, and times the top's ``func`` constraints with propagated clocks,
one corner to a session. It ran twice.

.. list-table::
   :header-rows: 1

   * - Figure
     - First-pass top, SRAM nets left out
     - Clean ``make signoff`` run of commit ac14f16
   * - setup at SS, all endpoints
     - -353.3 ps, 989 endpoints
     - -358.9 ps, 1,436 endpoints
   * - setup at SS, into the partitions
     - -135.1 ps, 75 endpoints
     - -85.1 ps, 105 endpoints
   * - setup at SS, out of the partitions
     - -353.3 ps, 12 endpoints
     - -358.9 ps, 11 endpoints
   * - hold at FF, all endpoints
     - -170.9 ps, 2,428 endpoints
     - -218.6 ps, 3,397 endpoints
   * - hold at FF, into the partitions
     - -170.9 ps, 111 endpoints
     - -218.6 ps, 103 endpoints
   * - hold at FF, out of the partitions
     - -22.4 ps, 1,030 endpoints
     - -35.9 ps, 1,623 endpoints
   * - loaded nets without full parasitics
     - 4,325
     - 4,200

The first run read the top's first-pass sign-off (commit 09b42f1's flow, 141
SRAM nets left out, 125 open nets) and the partition's sign-off of commit
48c6c29's flow. The second is the flat timing item of the clean run, whose
sign-off of each level it read. Both fail, as the unrepaired top must.

What the paths show
-------------------

The worst setup path leaves a fill register in ``u_part3`` and ends in the
slot manager in the top region, about 680 um west. Its repeaters stand far
apart (single stages of 252 ps and 209 ps in the first run), and the
partition's register is clocked 310 ps after the slot manager's (1,137.5 ps
against 827.2 ps at SS). The worst setup path into a partition is the reset
from ``u_reset`` to ``u_part3``'s scheduler, 85.1 ps short with 342 ps in one
wire. Hold fails most where an input meets a register in a gated branch: the
fill data inputs reach ``u_fill`` on a clock some 160 ps after the port's
reference, and ``out3_ready`` reaches ``u_part3``'s skid buffer through no
delay at all.

The 4,200 nets without parasitics in the second run are exactly the array
stream nets of the four partitions (4 x 1,050), whose top ports are placed on
the partition pins, so no wire joins them. The first run's other 125 were the
open nets of its capped route.

Not checked here: no repair has run on the routed top, so these figures judge
the tree and the placement, not a closed design.
