Top detailed route
==================

Full route of the port band layout (commit 40d8fe1)
---------------------------------------------------

The flow of commit 40d8fe1 routed the top in full from the global route in the
top global route record (no overflow, setup -158.1 ps at SS after its slew
repair), with ``make top-route`` at 8 threads on 8 cores and no cap on the
router's passes. It took 5,075 s, and the router peaked at 29.6 GB. The
markers after each pass were::

    20711 2595 1875 62 5 5 0

    [14:21:39] detailed route: 0 DRC markers

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
   * - M2
     - 74,145
   * - M3
     - 83,990
   * - M4
     - 127,293
   * - M5
     - 70,604
   * - M6
     - 542,143
   * - M7
     - 89,089
   * - total
     - 987,267, with 686,503 vias

Setup read -158.7 ps at SS and hold -0.8 ps at FF with global route
parasitics after the route and fill, as before it. The repair on the routed
database is not yet a stage of the top's flow, so these misses go to sign-off
as they are. The final stage and sign-off of this route are in the top
sign-off record.

First-pass routes
-----------------

Second try: every pin reached (commit ac14f16)
-----------------------------------------------

The clean ``make signoff`` run of commit ac14f16 (``make signoff THREADS=8
TOP_THREADS=8``, on 8 cores) took the top from its sources to GDS with the
block table's abstract on M5 pins and the slot-state macro upright (see the
Integration notes, Translation SRAMs). It is again a first-pass route
(``TOP_ROUTE_ALLOW_OVERFLOW=1``), but no net is left out: ``pin_access`` found
an access point for every pin of both SRAMs, and the 141 SRAM nets were
routed with the rest.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement (after repair, ideal clocks)
     - 37,778 cells, utilization 84.75 %, setup -55.7 ps at SS (``u_window``
       into ``u_translate``), hold -9.4 ps at FF
   * - tree (placement parasitics, no repair)
     - setup -222.8 ps at SS, hold -82.7 ps at FF, register mean 930.8 ps at
       SS and 550.3 ps at FF
   * - global route
     - overflow 31,047: M6 19,899, M2 7,728, M4 3,420; M6 50.6 % used, M7 2.0 %
   * - after global route (global route parasitics)
     - setup -452.8 ps (TNS -110,328 ps) at SS, hold -171.7 ps (TNS
       -116,142 ps) at FF, 38,409 cells
   * - detailed route
     - 37,305 violations after the first pass, 5,094 DRC markers after the
       optimization pass; the stage took 3,951 s at 8 threads
   * - final netlist
     - 6,640 connected partition pins, the same in ``final.v`` and
       ``final.odb``

Placement setup moved from +0.8 ps to -55.7 ps with the shifted macros, on a
window path that the trial before had met; the tree and the unrepaired route
dominate in any case. M6 carries the fill bus over the partitions, and the bus
stage of ``u_part2`` sits away from its channel, so its bits cross a partition
more than once (see the channel fences record).

First try: SRAM nets left out
-----------------------------

This run took ``kvg_top`` from placement to GDS at commit 09b42f1's flow
(``make top-final THREADS=8 TOP_THREADS=14``; the placement stages at 8
threads, the tree, route and final stages at 14), over the routed
partition's views. It is a first-pass route (``TOP_ROUTE_ALLOW_OVERFLOW=1``):
global routing goes on through overflow, no timing repair runs at global
route, and detailed routing stops after its first passes, so that sign-off
can judge the rest of the layout once.

Results
~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
