Own checks across the levels
============================

Sign-off times the top with the partition as a Liberty view and judges clock
arrival at each level alone. The project's own checks cover what that leaves
out: flat timing of the whole unit, clock arrival at the registers on both sides
of every partition pin, the SLVT share of the unit, the final netlists against
their databases, the scan shift through every chain, the four-state run, and
the floorplan targets on the routed layout. ``make signoff`` runs all of them
after sign-off of each level. This record gives the figures of their first
runs, on the databases before routing and then on the first routed partition,
and the bad inputs that each was seen to fail on.

.. list-table::
   :header-rows: 1

   * - Command
     - What it reads
     - It fails on
   * - ``make flat-timing``
     - both levels' final netlists and SPEF from sign-off, linked as one design,
       the top's ``func`` constraints, one session at SS and one at FF
     - negative setup or hold slack, a missing file, an instance without a
       Liberty cell, an open partition pin, a net without parasitics, a SPEF
       warning, an unconstrained endpoint
   * - ``make flat-timing FLAT_FROM=placed``
     - netlists and placement parasitics written from each level's
       ``5_repair.odb``, ideal clocks (an estimate)
     - the same, except that SPEF warnings, and clock and tie nets without
       parasitics, are only noted
   * - ``make clock-report LEVEL=kvg_part``, ``kvg_top`` or ``flat``
     - netlists and placement parasitics written from each level's
       ``6_cts.odb`` (``CLOCK_FROM=signoff`` reads sign-off's instead)
     - a port register further from the mean arrival than 5% of the period or
       30 ps, whichever is larger, at SS or FF, a clock port without a tree, a
       loaded clock net without parasitics
   * - ``make vt-share``
     - the latest database of each level (``final``, ``7_route``, ``6_cts``,
       then ``5_repair``), or ``VT_PART_ODB`` and ``VT_TOP_ODB``
     - SLVT above 35% of the cells at either level or over the unit
   * - ``make netlist-check LEVEL=kvg_part`` or ``kvg_top``
     - the level's ``final.odb`` and ``final.v`` (``NETLIST_FROM=signoff``
       reads sign-off's exported netlist instead)
     - a port, or a pin of a block instance, whose net in the netlist reaches
       other pins and ports than in the database, a block instance missing, a
       count of instances that differs, a missing file
   * - ``make floorplan-final LEVEL=kvg_part`` or ``kvg_top``
     - the level's ``final.odb``, and its ``5_repair.odb`` for utilization
     - what ``make part-check`` fails on, with utilization counted over the
       instances of the placement only, and a placement that is missing or
       newer than the layout
   * - ``make scan-sim-part-final``, ``make scan-sim-top-final``
     - each level's ``final.odb``
     - a chain that does not shift its pattern through, as on the placed
       databases
   * - ``make views``
     - the hand-off views in ``build/views/``, read back with the kit's cells
     - a missing view, a warning while the netlist, SPEF or SDC is read, a
       driver without parasitics, an unconstrained endpoint in ``func`` mode

``make signoff`` builds both levels, runs sign-off on each into
``build/signoff/kvg_part`` and ``build/signoff/kvg_top``, then runs every check
above except the views, each on its own, and prints one line for each item.
``SIGNOFF_ITEMS`` (a regular expression) picks some items, and the rest are
listed as not run, which also fails the run. ``make own-checks`` runs the
timing checks alone on sign-off's output. Taps, fill and decap are not counted
as cells. The unit counts the top once and the partition four times. Reports go
to ``build/own_checks/`` and ``build/signoff/items/``.

Databases read
--------------

.. list-table::
   :header-rows: 1

   * - Database
     - Used by
     - Note
   * - ``build/kvg_part/5_repair.odb``
     - flat timing
     - 15,701 cells, placed again after the top was placed
   * - ``build/kvg_top/5_repair.odb``
     - flat timing, SLVT share
     - 36,862 cells, placed over the earlier partition views
   * - ``build/kvg_part/6_cts.odb``
     - clock report, SLVT share
     - 19,229 cells, built from the partition's previous placement
   * - ``build/kvg_top/6_cts.odb``
     - clock reports of ``kvg_top`` and ``flat``
     - does not exist, so both fail

At these first runs no level was routed, so no sign-off netlist or SPEF
existed, and ``make flat-timing`` in its sign-off form failed at once on the
four missing files.

Flat timing, estimate
---------------------

Both levels are timed as one design of 99,700 instances at 5% OCV with the
10% SRAM derate, which the flat run adds for the partition's banks. Clocks are
ideal and hold is not repaired, so hold is not meaningful yet.

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Whole unit
     - Into the partitions
     - Out of the partitions
   * - SS setup
     - -40.2 ps, TNS -2,442.2 ps, 226 endpoints
     - -24.2 ps, TNS -203.3 ps, 12 endpoints
     - +146.2 ps
   * - SS hold
     - -6.8 ps, 126 endpoints
     - +56.5 ps
     - +72.9 ps
   * - FF setup
     - +212.9 ps
     - +294.0 ps
     - +269.8 ps
   * - FF hold
     - -9.3 ps, TNS -2,242.3 ps, 476 endpoints
     - +25.3 ps
     - +33.7 ps

The worst paths of the whole unit are the top's own, ``u_intake`` into
``u_window`` for setup (-40.2 ps, as in the top placement record) and
``fill_data`` into ``u_fill`` for hold. Flat timing adds 12 failing endpoints that the top's timing
does not show, all in ``u_part3``'s scheduler, fed by ``req_row_valid[0]``::

    83.6   83.6 ^ u_distributor/_1359_/QN (SDFHx1_ASAP7_75t_L)
   384.4  468.0 v place23074, place23073, place23072 (the request fanout)
   172.5  640.5 v u_part3/u_scheduler/_0793_/Y (AND5x1_ASAP7_75t_L)
   275.1  915.6 v u_part3/u_scheduler, 5 gates to _1246_/D
   -23.6  891.4   library setup time
          -24.2   slack (VIOLATED)

The top, timed through the partition's present SS view, reads +35.1 ps on the
same path. Both runs agree up to the output of ``place23072`` (468.0 and 471.9
ps). From there to the register, the flat run takes 471.2 ps with the setup
time, and the top takes 408.0 ps (81.5 ps of wire to the pin and the view's
setup arc of 326.5 ps), so the view is about 63 ps optimistic on this pin. The
cause was not diagnosed further. Until it is, judge the request pins by flat
timing, not by the view.

Open partition pins
-------------------

``write_verilog`` writes no link between an input port and its net when the net
has another name. In the partition, 66 inputs (``req_mask``, ``req_head``) sit
on nets named ``queue_group``, so a netlist written from the database leaves
them open inside. The export step renames those nets after their ports before it
writes the netlist, and the flat run fails on any open pin. Sign-off's own
netlist is written the same way, so its partition netlist may carry the same
fault.

.. list-table::
   :header-rows: 1

   * - Partition netlist
     - Open pins
     - Setup into the partitions at SS
   * - written as the database holds it
     - 264 (66 in each copy)
     - +10.0 ps, the 12 failing endpoints lost
   * - with the inputs' nets renamed
     - 0
     - -24.2 ps

Clock arrival
-------------

Only the partition has a clock tree. The partition's tree keeps its port
registers within the bar of 47.2 ps at both corners, with placement parasitics
on the clock nets.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Registers, mean arrival
     - Port registers, range
     - Worst from the mean
   * - ``kvg_part`` SS
     - 3,288, 339.9 ps
     - 2,240, 299.6 to 359.7 ps
     - 40.3 ps (``u_fill/_4170_``)
   * - ``kvg_part`` FF
     - 3,288, 195.9 ps
     - 2,240, 171.5 to 215.4 ps
     - 24.4 ps (``u_fill/_4201_``)
   * - ``kvg_top``, ``flat``
     - not run, no top tree
     -
     -

The partition's tree holds three leaf buffers that drive nothing
(``clkbuf_leaf_25_clk_regs`` to ``_27_``), left behind by the stand-in flops
at the SRAM clock pins. The report lists them and does not count them.

SLVT share
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - SLVT cells
     - Share
   * - ``kvg_part``
     - ``6_cts.odb``
     - 1 of 19,229
     - 0.01%
   * - ``kvg_top``
     - ``5_repair.odb``
     - 2,005 of 36,862
     - 5.44%
   * - unit
     -
     - 2,009 of 113,778
     - 1.77%

The partition's ``6_cts.odb`` is older than its ``5_repair.odb``, and the check
says so. Read at ``5_repair.odb`` (``VT_PART_ODB``), the partition has no SLVT
cell of 15,701 and the unit 2.01% of 99,666.

Routed partition
----------------

The first routed partition is ``build/kvg_part/final.odb`` as the final stage
wrote it at 09:14, routed through global route overflow to get a first GDS, and
before the final stage named the port nets after their ports. Sign-off ran on
it into ``build/signoff/kvg_part_dirty`` and ended in ``SIGNOFF FAIL``, with 15
checks passed and gatesim, equiv, rtl, structure, routing, power, ir, drc, lvs,
slack, clocks, electrical and record failed. The checks below ran on that
database and that sign-off output with ``make signoff SIGNOFF_ITEMS=...`` and
``make views-kvg_part``. The top was not routed, so no check of the top or of
the unit ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - netlist, flow's ``final.v``
     - 66 of 1,660 ports not connected as in the database, 0 of 2,136 pins of
       the 8 SRAMs, 20,177 instances on both sides
     - FAIL
   * - netlist, sign-off's ``layout/final.v``
     - the same 66 ports
     - FAIL
   * - clock arrival, SS
     - 3,288 registers, mean 351.6 ps; 2,240 port registers from 325.7 to
       393.3 ps, worst 41.7 ps from the mean (``u_fill/_4412_``), bar 47.2 ps
     - PASS
   * - clock arrival, FF
     - mean 201.6 ps; port registers from 180.1 to 241.0 ps, worst 39.5 ps
       from the mean (``u_fill/_4412_``)
     - PASS
   * - SLVT share
     - partition 2 of 20,169 cells, 0.01%; no top database, so no unit figure
     - FAIL
   * - scan shift
     - 4 of 4 chains of 822 flops pass, 21 s
     - PASS
   * - four-state run
     - ``XCHECK PASS`` (RTL)
     - PASS
   * - floorplan targets
     - starting utilization 45.33%, with the 4,468 cells (349.9 um2) that
       the tree and repair added since placement 46.50%; pins, macros,
       layers and the four chains pass
     - PASS
   * - views, read back
     - all 11 views written; at every corner 132 SPEF warnings and 66 drivers
       without parasitics; setup at SS -196.4 ps, as sign-off has it
     - FAIL
   * - flat timing
     - not run, no routed top
     - FAIL

The 66 ports are every request input on a ``queue_group`` net: ``req_mask``
(32), ``req_offset`` (16), ``req_page`` (9), ``req_row_valid`` (4),
``req_slot`` (3) and ``req_head`` (2). The four ``scan_out`` nets carry other
names too, but the netlist writer links outputs by ``assign``, so those pass.
Sign-off exports its netlist with the same writer and fails the same way.
Its equivalence check finds 620 registers of ``u_req_queue`` that differ from
the synthesized netlist, which the open request inputs would explain. That
link was not confirmed. The final stage now renames port nets after their
ports, and this was not yet run on a routed partition.

Sign-off's SPEF of SS, TT and FF are the same file byte for byte, so the three
SPEF views of a level are one extraction.

Flat timing in its sign-off form was run once with the partition's sign-off
netlist and SPEF and the top's placed export in place of the top's sign-off
output. The partition's SPEF, which divides names with ``|``, was read under
each instance without a warning. The run failed, as it must, on the 264 open
partition pins, on 2,787 warnings from the top's estimated SPEF and on 54
clock-gate outputs of the top without parasitics.

Failure tests
-------------

Each check was run once on a bad input, made under
``build/own_checks/fail_tests``, and failed with the line shown.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - flat timing
     - sign-off form with no sign-off run
     - four ``missing`` lines at each corner
   * - flat timing
     - one partition cell renamed to ``AO21x9_ASAP7_75t_L``, and the partition
       netlist as the database holds it
     - 4 instances without a Liberty cell, 264 open partition pins
   * - flat timing
     - the top's constraints without the output delays of ``out0_``
     - check_setup finds 1,049 unconstrained endpoints
   * - flat timing
     - sign-off form fed with placed netlists, three skid nets removed from the
       partition's SPEF
     - 2,259 SPEF warnings, 78 loaded drivers without parasitics, the three
       nets' drivers among them in every copy
   * - clock report
     - a delay cell (``HB4xp67``) in place of one leaf buffer of ``u_fill``
     - 20 port registers over the bar at SS (88.4 ps), none at FF
   * - clock report
     - ``flat`` with the top's placed database, which has no tree
     - the clock port drives 2,360 register clock pins, every group over the bar
   * - clock report
     - ``kvg_top`` without ``6_cts.odb``
     - ``missing build/kvg_top/6_cts.odb``
   * - SLVT share
     - the partition with half its cells swapped to SLVT
     - 50.00% at the partition, 35.56% over the unit
   * - SLVT share
     - a top database that does not exist
     - no database to read, and no unit figure
   * - netlist
     - the partition's netlist written after renaming the port nets, with the
       ``we_in`` pin of one SRAM moved to another bank's net
     - 4 of 2,136 block pins differ; the same netlist unchanged passes
   * - netlist
     - the routed partition's own ``final.v``, and a netlist that does not
       exist
     - 66 ports differ; ``missing``
   * - netlist
     - a netlist written from the top's present placement, then the same
       without the ``fill_last`` connection of ``u_part1``
     - 0 of 6,797 pins of the 6 block instances differ, then 1
   * - clock report
     - sign-off's SS SPEF with the net of one leaf buffer
       (``clknet_leaf_3_u_skid/skid_clk``) removed
     - 1 clock driver without full parasitics
   * - floorplan targets
     - the routed partition with the top's placement as its own
     - utilization 1.12%, outside 2 points of 44%
   * - floorplan targets
     - the routed partition with a placement written after it
     - ``5_repair.odb is missing or newer``
   * - scan shift
     - ``make scan-sim-faults`` on the routed partition
     - 7 of 7 cases as expected (6 faults fail, the added inverter passes)
   * - views
     - the routed partition's views, whose netlist has the 66 open ports
     - 132 SPEF warnings and 66 drivers without parasitics at each corner
   * - ``make signoff``
     - the routed partition alone, ``SIGNOFF_ITEMS`` picking its checks
     - 6 items failed and 12 not run in the summary, exit status 2

Weaknesses
----------

- The estimate's parasitics are the same at both corners, and its clocks are
  ideal, so its hold figures and its flat setup figures are estimates only.
- In the flat run, the top's constraints take their port budgets from the mean
  arrival of every register in the unit, where sign-off at the top takes the
  top's registers alone.
- Sign-off mends the kit's clock-gate Liberty for a gate held open, and these
  checks read the kit's file as it is. A gate with its enable tied high would
  leave its registers unclocked, which check_setup reports as a failure.
- The clock report measures arrivals with the procedures of
  ``/opt/signoff/sdc.tcl``, which every constraint file sources. A change
  there can stop it, and it then fails.
- SPEF of the two levels is joined by the timer at the partition pins. Nothing
  checks that join beyond the annotation report.
- The flat run checks setup and hold only. Recovery, removal and gating checks
  are enabled and count in the slack, but pulse width, slew and capacitance are
  left to sign-off at each level.
- The netlist check compares the ports and the pins of block instances, not
  every net of the level. A fault between two standard cells is left to
  sign-off's equivalence and gate-level checks.
- On a routed level, starting utilization counts the instances that the
  placement also holds, at their final sizes, so a cell resized after
  placement counts at its new size.
- ``make views`` hands off the partition's LEF and Liberty views as the flow's
  abstract stage wrote them, because the top is built and signed off with
  those. The top's come from its routed database and sign-off's SPEF. The
  views of the routed partition above were the earlier abstract of the
  placed database.
- The views' read-back notes unconstrained endpoints in ``shift`` mode and does
  not fail on them, since scan_en holds some outputs constant there.
- The top's SDC sets a driving cell on every input without the ``timing_view``
  switch that the partition's has, so the top's Liberty views are written with
  ``set_driving_cell`` turned into a no-op.
- In the top database read here, the spare tie nets carry their cells' names,
  so the estimated SPEF of the top gives 2,259 warnings on them. The present
  spare script names them apart, so the next top placement should clear this.
