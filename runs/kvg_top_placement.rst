Top placement
=============

This record covers the placement of ``kvg_top`` over the partition's views
(``make top-place``, then ``make top-check``), 8 threads. The partitions are
the placed ``kvg_part`` of the partition placement record, read as its abstract
LEF and as one Liberty view per corner, each written in a session of its own
and without port drivers. Clocks are ideal and hold is not repaired yet.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 1,068.336 x 145.8 um, aspect 7.33
   * - top region, partitions, channels
     - 190.08 um, 4 x 210.816 um, 3 x 11.664 um
   * - block table, slot state
     - R90 at (7.668, 109.35) and (176.418, 109.35), pins facing south
   * - cells after repair (no taps, partitions not counted)
     - 36,862, of which 5,976 scan flops, SLVT 5.44 %
   * - cell area, utilization of the core with partitions and macros
     - 5,323.6 um2, 84.67 %
   * - setup WNS / TNS at SS, 5 % OCV, 28 ps uncertainty
     - -40.2 ps / -2,238.8 ps, 214 endpoints
   * - hold WNS / TNS at FF, ideal clock
     - -9.3 ps / -2,242.0 ps
   * - placement overflow at the end of global placement
     - 0.091
   * - scan chains 16 to 19
     - 4 of 1,494 flops, spare flops included
   * - spare cells
     - 60 gates and 10 flops below the block table, 24 tie cells

Cells by unit, after repair:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_window``
     - 13,300
   * - ``u_slots``
     - 6,102
   * - ``u_fill``
     - 5,656
   * - ``u_park``
     - 2,860
   * - ``u_translate``
     - 2,731
   * - ``u_intake``
     - 1,018
   * - ``u_distributor``
     - 819
   * - ``u_fetch``
     - 678
   * - ``u_config``
     - 368
   * - ``u_reset``
     - 10
   * - top level (repair buffers, spares, ties)
     - 3,320

Stage times were 50 s for synthesis, 15 s for the floorplan and grid, 1 s for
the scan swap, 257 s for global placement with spares and stitching and 496 s
for repair and detailed placement.

The RTL changed three times while the top was placed. The three runs before
this one, on earlier revisions and with the same flow, ended at +5.5 ps, -39.2
ps and -2.9 ps, so the slack moves by some 40 ps from one revision of the
window, parking buffer and slot manager to the next.

Worst paths
-----------

The violating endpoints fall into six groups (startpoint unit to endpoint unit):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``u_intake``
     - ``u_window``
     - 56
     - -40.2
   * - ``u_window``
     - ``u_translate``
     - 87
     - -27.7
   * - ``u_distributor``
     - ``u_slots``
     - 25
     - -24.9
   * - ``u_park``
     - ``u_fetch``
     - 40
     - -19.3
   * - ``u_distributor``
     - ``u_distributor``
     - 5
     - -10.9
   * - ``u_intake``
     - block table address
     - 1
     - -2.5

The worst starts at the intake register ``u_intake/_1351_`` and ends at a window
entry register ``u_window/_19991_``, from ``report_checks -path_delay max
-corner ss``::

    62.1   62.1 v u_intake/_1351_/QN (SDFHx1_ASAP7_75t_L)
   153.5  215.6 v five buffers of the register's fanout tree
    89.6  305.2 ^ u_intake/_0906_, _0907_, _0910_ (OR2, OAI21, OA21)
    84.3  389.5 ^ two buffers into the window
   529.3  918.8 ^ u_window, 15 gates (compare, OR4 reductions, merge, insert)
   -37.5  877.5   library setup time
          -40.2   slack (VIOLATED)

That is 18 logic gates and 7 buffers. A quarter of the cycle goes to the
intake register's fanout and the FIFO head select, before the window's
match-and-insert loop starts.

The worst hold paths are ``fill_data`` pins straight into the fill port
register, -9.3 ps with an ideal clock, as in the partition.

Placement observations
----------------------

The placer left the distributor's stages in the top region next to ``u_part0``
rather than in the channels (3, 4 and 1 distributor cells in channels 1 to 3),
so the requests to ``u_part2`` and ``u_part3`` cross up to 650 um in one stage.
The fill bus registers did spread into the channels (1,956, 209 and 1,044
``u_fill`` cells in channels 1 to 3).

The first top floorplans failed the CI grid check: ``check_power_grid`` found the
slot-state macro unconnected (``PSM-0039``) and the taps of the edge rows cut off
(``PSM-0038``). Turned R90, the macros' M4 supply straps run north to south
beside the M5 straps, so the top now joins them to the M6 straps that cross
them. The rows on the north and south die edges are dropped, since their rails
lay on the edge and lost their vias. The check then passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - grid of VDD and VSS at the top
     - PSM-0069 on both nets, 17 instances unconnected
     - all shapes connected

Not run yet: clock tree, hold repair, routing, IR drop. The partitions are timed
by their placed views with ideal clocks, and the SRAM views are typical only, so
these slacks are estimates.
