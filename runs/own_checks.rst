Own checks across the levels
============================

Sign-off times the top with the partition as a Liberty view and judges clock
arrival at each level alone. Three checks of the project's own cover what that
leaves out: flat timing of the whole unit, clock arrival at the registers on
both sides of every partition pin, and the SLVT share of the unit. This record
gives the figures of their first runs, on the databases as they stand before
routing, and the bad inputs that each was seen to fail on.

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
       then ``5_repair``)
     - SLVT above 35% of the cells at either level or over the unit

``make own-checks`` runs all of them on sign-off's output and goes on past a
failure. Taps, fill and decap are not counted as cells. The unit counts the top
once and the partition four times. Reports go to ``build/own_checks/``. Sign-off
writes the top to ``build/signoff/kvg_top-base`` unless it is given ``--out``, so
you must either run it with ``--out build/signoff/kvg_top`` or set
``TOP_SIGNOFF``.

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

No level is routed, so no sign-off netlist or SPEF exists, and ``make
flat-timing`` in its sign-off form fails at once on the four missing files.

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
- In the top database read here, the spare tie nets carry their cells' names,
  so the estimated SPEF of the top gives 2,259 warnings on them. The present
  spare script names them apart, so the next top placement should clear this.
