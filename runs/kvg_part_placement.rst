Partition placement
===================

This record covers the first runs of ``kvg_part`` from its RTL through detailed
placement (``make part-place``, then ``make ci-flow`` and ``make part-check``),
8 threads, and what they changed in the flow. Clocks are ideal, because the
clock tree is not built at this stage, and hold is not repaired yet.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 210.816 x 145.8 um, aspect 1.45
   * - core
     - 208.656 x 143.64 um (1.08 um margin)
   * - pair channels, west band
     - 13.392 um each
   * - starting utilization (synthesized netlist)
     - 44.01 %, cells 1,955.8 um2 and banks 11,235.8 um2
   * - utilization after scan swap and repair
     - 45.33 %
   * - cells after repair (no taps)
     - 15,701, of which 3,288 scan flops, SLVT 0 %
   * - setup WNS / TNS at SS, 5 % OCV, 28 ps uncertainty
     - +88.3 ps / 0 ps
   * - hold WNS / TNS at FF, ideal clock
     - -9.4 ps / -3,878.4 ps
   * - placement overflow at the end of global placement
     - 0.099
   * - scan chains
     - 4 of 822 flops, stitched by location

Cells by unit, after repair:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_skid``
     - 5,293
   * - ``u_crossbar``
     - 3,656
   * - ``u_fill``
     - 2,652
   * - ``u_req_queue``
     - 2,478
   * - ``u_scheduler``
     - 706
   * - partition level (banks' glue, ties, repair buffers)
     - 916

Stage times were 10 s for synthesis, 13 s for the floorplan and grid, 1 s for
the scan swap, 100 s for global placement with stitching and 22 s for repair and
detailed placement. The views took 17 s. A second run of the unchanged flow gave
the same figures.

Worst paths
-----------

The five worst setup paths start at input pins (``req_row_valid[1]``,
``out_ready``) and end in ``u_scheduler``. The worst, from ``report_checks
-path_delay max -corner ss``::

   400.0  400.0 ^ input external delay
    48.1  448.1 ^ req_row_valid[1] (in)
    56.1  504.2 ^ u_scheduler/_0791_/Y (AND5x1_ASAP7_75t_L)
    29.0  533.2 v u_scheduler/_0792_/Y (NOR2x1_ASAP7_75t_L)
    54.1  587.2 v u_scheduler/place4048/Y (BUFx2_ASAP7_75t_L)
    76.3  663.5 v u_scheduler/_0809_/Y (AND2x2_ASAP7_75t_L)
    73.9  737.4 v u_scheduler/_1115_/Y (OA211x2_ASAP7_75t_L)
    34.3  771.7 v u_scheduler/_1116_/Y (OR3x1_ASAP7_75t_L)
    31.4  803.1 v u_scheduler/_1118_/Y (AO22x1_ASAP7_75t_L)
   -23.6  891.4   library setup time
           88.3   slack (MET)

That is six gates after the pin, with two nets of fanout 13 and 28 taking 130
ps. The second path runs from ``out_ready`` through ``u_skid`` into the same
scheduler register, seven gates, 88.5 ps of slack. ``out_ready`` is therefore
not registered at the pin. The worst register-to-register path runs from a fill
register in ``u_fill`` to ``value_bank[3]`` at the east end, with 206.5 ps of
slack.

The worst hold paths are ``fill_data`` pins straight into the fill input
register: 1.2 ps of arrival against 8 ps of uncertainty and 2.7 ps of hold
time, -9.4 ps. They get their margin once the clock tree gives the register a
latency and hold repair runs.

What the runs changed
---------------------

Scan enable in the flow's constraints
   The flow leaves ``scan_en`` free, so that shift paths are timed too. The
   first run cut its paths with a false path, and ``check_setup`` then reported
   ``There are 3291 unconstrained endpoints`` (every ``SE`` pin). The flow now
   gives ``scan_en`` a multicycle of 10 for setup and 9 for hold, a shift
   period, and the report is clean.

Supply pins of placement buffers
   The CI check reported ``FAIL 1996 supply pins are not connected``, the VDD
   and VSS pins of the buffers that timing-driven placement inserts. The flow
   now runs ``global_connect`` after placement and after repair.

Grid check before legalization
   ``check_power_grid`` on the globally placed database reported every
   unlegalized cell as unconnected (``PSM-0039``). The CI check now runs it with
   ``-floorplanning``, which judges the grid and its macros, while the supply
   pins are checked net by net.

Endpoints behind clock gates in shift
   In shift mode the check reported ``There are 4690 unconstrained endpoints``,
   all downstream of the fill and skid registers. OpenSTA passes no clock edge
   through an ICG whose test enable is held at 1, so those registers look
   unclocked. In shift the CI check therefore leaves out the unconstrained
   endpoint test and keeps the others. The same endpoints are checked in func.

Banks off the site grid
   The floorplan check failed on seven banks, for example ``key_bank[1]... at
   (44.584, 30.240) is on the 0.054 x 2.160 um grid``, because ``place_macro``
   kept the computed x. The floorplan script now snaps each bank to the site
   grid.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - unconstrained endpoints, flow constraints
     - 3,291
     - 0
   * - supply pins not connected after placement
     - 1,996
     - 0
   * - banks off the grid
     - 7
     - 0

Not run yet: clock tree, hold repair, global and detailed routing, so no
routing overflow or DRC count exists. All SRAM timing rests on the typical-only
``fakeram_256x128`` view with its 10 % derate, so these slacks are estimates.
