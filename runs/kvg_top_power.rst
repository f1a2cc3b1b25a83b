Top power grid
==============

The top's grid is built in the floorplan stage by ``flow/kvg_top.pdn.tcl`` and
sized by the flow's own static IR run, ``make top-ir`` (``flow/kvg_top.ir.tcl``),
on the floorplan database. The run draws each partition's 70.46 mW (its last
sign-off, since no partition report lies in this build) evenly along the
partition's M5 supply pins, the top's own 21.29 mW evenly along the M1 rails of
the top region, and each SRAM's power (10.00 mW and 3.99 mW) along its M4 pins.
It feeds each rail at the bump feed points that the grid stage writes, and fails
when a rail drops more than the specification's 2.5 % of 0.70 V. ``make
top-ir-terminal`` runs it with each partition left as one terminal instead. PSM
then feeds the partition on one row through the middle of its pins, which is how
sign-off counts a hardened block, so that run predicts sign-off's figure.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - First-pass grid
     - This grid
   * - bumps
     - 50 um pitch, VDD three rows, VSS two
     - 50 um pitch, three rows a rail, VSS 25 um east and north of VDD, centred
       in the die height (rows from y = 11.48 um)
   * - feed points
     - 4 or 6 under a pad
     - 9 under every pad of either rail
   * - M8, M9
     - 1.6 um every 7.2 um a rail
     - 1.5 um every 5.0 um a rail, in step with the pads
   * - M7
     - 0.544 um every 10.8 um
     - unchanged
   * - M6
     - 0.288 um every 5.4 um
     - unchanged, one pair centred on the partitions' middle row
   * - M5 over the slot-state macro
     - three core straps a rail
     - straps of its own every 1.08 um
   * - halo of the block table's grid
     - 1.0 um
     - 0.5 um

The strap pitch of 5.0 um divides half the bump pitch, and the VSS straps lie
half a strap pitch from the VDD straps, so every pad of either rail covers three
M8 and three M9 straps. M8 stays below its 2.0 um maximum width. Power takes 324
of the 2,278 M6 tracks over a partition (54 straps), as the first-pass grid did,
which leaves about 1,950 for the 750 that signals need.

Cause and fix
-------------

On the first-pass grid the drop map showed one band of white, over the limit,
along the whole length of the block table on VSS, at the lowest row of the
logic north of it (68.5 mV at x = 92.9 um, y = 132.84 um), while the rest of the
top region and the partitions stayed under a third of the limit. pdngen trims
the core M5 straps at the table's 1 um halo, and they began half a row above
that row's VSS rail, so the rail was fed from its two ends only. With the table's
grid halo at 0.5 um the straps reach that rail, and their ends south of the
table are unchanged.

The next spot was the slot-state macro, 3.99 mW in 88 um2 fed by three core M5
straps a rail (12.9 mV on VDD). Its own M5 straps at 1.08 um pitch brought it to
11.2 mV. PDN-0195 then drops seven M2 to M5 vias at each of the three core
straps on the row below the macro, and PDN-0110 finds no M5 to M6 via at three
strap ends above it.

With each partition left as one terminal, most of the first-pass grid's drop
lies on the partition's own M5 pins between the feed row and the nearest M6
strap, 1.8 um away. Centring a VDD and VSS pair of M6 straps on that row took
the terminal run from 3.26 % to 2.08 % on VDD, on the floorplan of commit
5511ad5. The new bumps and M8 and M9 straps alone had left it at 3.26 %, where a
development version of the run read 3.19 % on the first-pass grid.

Runs
----

Each run is ``flow/kvg_top.ir.tcl`` on a floorplan database with 147.96 um die
height (the south port band of commit 4aa4a3a). The first-pass grid is
``flow/pdn.tcl`` on that floorplan. Figures are the worst load terminal.

.. list-table::
   :header-rows: 1

   * - Grid
     - Partitions drawn
     - VDD
     - VSS
     - Verdict
   * - first pass
     - along their pins
     - 1.843 % (slot-state macro)
     - 9.786 % (band north of the block table)
     - FAIL, exit 1
   * - first pass
     - one terminal
     - 2.986 % (``u_part3``)
     - 9.690 % (band north of the block table)
     - FAIL, exit 1
   * - this grid
     - along their pins
     - 1.604 % (slot-state macro)
     - 1.486 % (slot-state macro)
     - PASS
   * - this grid
     - one terminal
     - 2.007 % (``u_part3``)
     - 2.101 % (``u_part3``)
     - PASS

From ``build/kvg_top/reports/ir.txt`` and ``ir_terminal.txt`` of this grid:

.. code-block:: text

   VDD      11.23   1.604   183.096   117.312  u_slot_state.u_macro
   VSS      10.40   1.486   181.033   116.928  u_slot_state.u_macro
   VDD      14.05   2.007   964.317    75.042  u_part3
   VSS      14.71   2.101   964.135    75.043  u_part3

Drawn along their pins, the partitions drop at most 6.3 mV (0.90 %, at the east
edge of ``u_part3``). The maps are ``kvg_top_ir_VDD.png`` and
``kvg_top_ir_VSS.png`` for this grid and ``kvg_top_ir_first_pass_VSS.png`` for
the first-pass grid, on a scale from dark blue (none) to red (2.5 %), with white
above the limit and grey where nothing draws current.

Margin
------

The terminal run is the figure sign-off should read. On the first-pass
floorplan a development version of the run gave 3.19 % at ``u_part3``, where the
first sign-off read 3.17 %, so the two agree within 0.05 %. This grid leaves 0.40
points (2.8 mV) on VSS in that case and 0.90 points in the spread case. The top
region is drawn evenly here, and placed cells can cluster near the slot-state
macro, which the 0.90 points cover.

Checks
------

``flow/ci_checks.tcl`` passed on the floorplan database in both modes, with
every supply pin connected and ``check_power_grid -floorplanning`` clean on VDD
and VSS. The IR run failed as intended on the first-pass grid, and on a missing
feed-point file (``no bump feed points: ... is missing``). ``make
top-power-sources`` wrote the 1,134 feed points into ``signoff/kvg_top.toml``.

Not run
-------

``signoff run signoff/kvg_top.toml --only ir`` was not run on this grid. It needs
the power check's figures, which need a placed and routed top, and the top was
not placed again. The floorplan check of ``scripts/check_floorplan.tcl`` and the
block table's pin access with the halved halo were not rechecked, and no DRC ran
on the new M8, M9 or slot-state straps.
