Top first-pass route
====================

This run took ``kvg_top`` from placement to GDS at commit 09b42f1's flow
(``make top-final THREADS=8 TOP_THREADS=14``; the placement stages at 8
threads, the tree, route and final stages at 14), over the routed
partition's views. It is a first-pass route (``TOP_ROUTE_ALLOW_OVERFLOW=1``):
global routing goes on through overflow, no timing repair runs at global
route, and detailed routing stops after its first passes, so that sign-off
can judge the rest of the layout once.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement (after repair, ideal clocks)
     - 37,792 cells, utilization 84.74 %, SLVT 5.33 %, setup +0.8 ps at SS, hold -9.4 ps at FF
   * - tree (placement parasitics, no repair)
     - setup -235.9 ps at SS, hold -76.4 ps at FF, register mean 932.3 ps at SS and 549.7 ps at FF, pads 29 22 18 9 at the taps and 25 13 6 0 at the partitions
   * - nets left unrouted
     - 141, every signal net of the two translation SRAMs (``reports/route.unrouted_nets.txt``)
   * - global route
     - overflow 27,678: M6 19,745, M2 6,625, M4 1,308; M6 51.5 % used, M7 1.8 %
   * - detailed route
     - 4,140 DRC markers after the last pass; the stage took 2,658 s
   * - after route (global route parasitics)
     - setup -364.2 ps (TNS -44,612 ps) at SS, hold -139.2 ps (TNS -106,596 ps) at FF
   * - final netlist
     - 6,640 connected partition pins, the same in ``final.v`` and ``final.odb``

.. figure:: kvg_top_congestion.png

   Congestion of the top's global route. The fill bus crowds M6 over the
   partitions.

.. figure:: kvg_top_routed.png

   The top after the first-pass route.

Causes and next steps
---------------------

- SRAM pins: the floorplan stands both translation SRAMs R90, and their M4
  pins then face south where no M4 wire or V4 via reaches them (DRT-0073).
  The top needs a floorplan in which those macros keep their pin edge west or
  east (the 2048x39 macro is 166.6 um long, taller than the strip), or smaller
  macros.
- M6: the fill bus runs east on M6 over the partitions as the architecture
  draws it, and takes half of M6 while M7 stays nearly empty. Spreading it
  over M6 and M7 is the first change to judge at global route.
- Timing: the tree's latency and the ungated clock gate paths, as the top
  clock tree record gives them; no repair has run after the tree.
