Partition closure
=================

The flow of these runs is the one of commits 216199c and 1a02368. Its final
stage stopped on two ``Joining path ... short-edged`` warnings of the stream,
which lost two M2 wires from the GDS, and the third run's repair on the routed
database did not end its incremental route (see Open below), so the flow that
builds the final database, and with it the landing test, could not complete.
These changes are therefore out of the flow until that stage passes, and the
partition is built as in the partition sign-off record.


This record follows the closure of the routed ``kvg_part`` after the partition
sign-off record, on the flow of commit 216199c at 4 threads (``PART_THREADS``) on
four cores. Each run named below was made with ``make part-route`` and the
later stages from the same synthesized netlist. Slack is at SS for setup and
at FF for hold, as the flow's own reports give it (placement parasitics up to
the tree, global-route parasitics at the route stage, extracted wires after
the route).

Causes found
------------

The sign-off misses of the partition sign-off record had four causes.

The low write-data bits of every bank lost up to 270 ps at global route. The
flow placed each bank pin buffer at the channel mouth nearer its pins, and
``wd_in[0]`` to ``wd_in[9]`` lie just below the middle of the pin edge, so
their buffers went to the south mouth. The fill data comes from the north band,
so those nets ran down the whole channel and back up to the pin. The global
route report of that run showed it::

   1   39.2   18.4   36.8  952.3 v place4047/Y (BUFx10_ASAP7_75t_L)
   1   12.4   60.1  243.1 1195.4 v bank_pin_buffer_279/Y (BUFx4_ASAP7_75t_R)
                                   -39.6   slack (VIOLATED)

The five late port registers (``u_fill/_4166_`` to ``_4170_``) sit in the
north-west corner on a leaf of the ungated tree whose parent is in the south
band. The leaf buffer hung on a 110 um wire behind a long-wire buffer, and its
registers arrived 80 ps after the mean::

   1   23.8   12.9   25.6 1211.8 ^ max_length4463/Y (BUFx16f_ASAP7_75t_SL)
   5    4.1   22.1   97.1 1308.9 ^ clkbuf_leaf_19_clk_regs/Y (BUFx8_ASAP7_75t_L)

Repair at global route met its margins (setup +15.6 ps, hold +10.0 ps), but the
legalization after it moved cells by up to 38 um, so the route started at
-32.5 ps and -4.3 ps. That legalization may move clock tree buffers too. In the
first run below, hold fell to -139.9 ps after a repair that had met +12 ps, and
a second repair round could not bring it back (-66.0 ps, with the capture clock
of ``u_scheduler/_1214_`` 172 ps after the launch of its scan path at FF). With
the tree held in place, the same repair left hold at +8.2 ps.

35 ports met logic with no buffer, because the flow never buffered its ports.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Setting
   * - repair
     - every port but ``clk`` gets a buffer, and the port nets are kept out of
       later repair
     - ``port_buffer_cell``
   * - repair
     - a bank pin buffer goes to the mouth on its driver's side when the driver
       lies in a band
     - ``sram_pin_mouth``
   * - tree
     - a leaf that misses the register mean by more than 20 ps is tapped on the
       nearby net of its own branch that brings it nearest, with up to three
       delay buffers in front of an early one
     - ``leaf_window``, ``leaf_tap_radius``, ``leaf_tap_tries``
   * - tree, global route
     - setup margins of 30 ps and 25 ps, a slew margin of 20%, and the clock
       tree held in place while the global-route repair is legalized
     - ``cts_setup_margin``, ``route_setup_margin``, ``lock_clock_tree``
   * - repair on the routed database
     - threshold voltage swaps against the extracted wires, no new route, then
       fill, and a swap to SLVT of each tree buffer that drives a clock pin
       over 58 ps at SS
     - ``eco_moves``, ``eco_clock_slew``
   * - final
     - the final database, and so the views, come from the repair on the routed
       database (``8_eco.odb``)
     -

The repair on the routed database was first tried on the routed database of
the partition sign-off record. Threshold voltage swaps alone took setup from
-25.5 ps to +5.2 ps with 18 swapped cells, and hold stayed at -5.7 ps::

   [INFO RSZ-0051] Resized 18 instances: 0 up, 0 up match, 0 down, 18 VT

Runs
----

The tree of the first run tapped 19 of 168 leaves elsewhere. The north-west
leaf went from +74.7 ps to -15.5 ps with one delay buffer, and every register
ended between -18 and +32 ps of the mean with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition sign-off record (8 threads)
     - First run, repair twice at global route
     - Second run, tree held in place
   * - cells after the tree
     - 20,250
     - 21,380
     - 21,380
   * - utilization after the tree
     - 46.70 %
     - 46.97 %
     - 46.97 %
   * - setup, hold after the tree
     - +32.5 ps, +9.2 ps
     - +35.2 ps, +7.5 ps
     - +35.2 ps, +7.5 ps
   * - setup, hold at global route
     - -62.5 ps, -14.2 ps
     - -69.4 ps, -3.0 ps
     - -69.4 ps, -3.0 ps
   * - setup, hold after the global-route repair
     - -32.5 ps, -4.3 ps
     - -389.5 ps, -66.0 ps (stopped)
     - -33.8 ps, +8.2 ps
   * - SLVT share after that repair
     - 0.17 %
     -
     - 0.33 %
   * - detailed route
     - 0 DRC markers, 2,104 s at 8 threads
     -
     - 0 DRC markers, 3,018 s at 4 threads
   * - setup, hold with the wires extracted, before the swaps
     - -25.5 ps, -5.7 ps
     -
     - +20.1 ps, +0.4 ps
   * - swaps on the routed database
     -
     -
     - 3 tree buffers and 3 setup cells to SLVT, SLVT share 0.35 %

Stage times of the second run at 4 threads were synthesis 9 s, floorplan 14 s,
scan 1 s, placement 116 s, repair 31 s, tree 491 s (of which about 370 s
tapping leaves), route 3,018 s, repair on the routed database 84 s and final
19 s.

Sign-off of the second run
--------------------------

``signoff run signoff/kvg_part.toml -j 4`` on the second run's final database
(streamed with the two joined M2 paths accepted, see below) passed slack at
every mode and corner, the port buffers, port skew, IR, power, the other LVS items and
the bench. These failed::

   FAIL  lvs          fail gds/wires: 2 wires, vias or pins of the database are missing
                      from the GDS: on M2 at 190.374 7.983 um, on M2 at 9.114 116.217 um
   OPEN  electrical   fail slew/func/SS: 71 pins over; worst u_fill/_2123_/A 0.772 ns
   OPEN  clocks       fail slew/func/TT: 61.594 ps (at most 60), u_skid/_7827_/CLK; 6 of 3288 pins over
   FAIL  routing      fail rules/Min_Area/M2: 13212 ..., Corner_Spacing/M3: 1911 ...
   FAIL  drc          fail rule/V1.M2.EN.2: 10432 of 'enclosure of V1 by M2 on one side : 5nm'
                      at (35.69, 123.20) in kvg_part ...
   FAIL  slack        fail pending/*: nothing fails under the pending row kvg_part:slack

The verdict was ``SIGNOFF FAIL kvg_part (not signed off): 21 passed; failed:
routing, drc, lvs, slack, record; open: clocks, electrical``, after 1,258 s at
4 jobs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition sign-off record
     - Second run
   * - setup at SS
     - -25.5 ps
     - +20.1 ps
   * - hold at FF
     - -5.7 ps
     - +0.5 ps
   * - port register skew at SS
     - 79.9 ps
     - 27.9 ps
   * - placed cells, utilization (sign-off's count)
     - 20,456, 47.25 %
     - 21,856, 47.59 %
   * - power at TT on the workload, IR drop
     - 70.46 mW, 0.22 %
     - 70.62 mW, 0.26 %
   * - ports without a buffer
     - 35
     - 0
   * - pins over the 320 ps slew limit at SS
     - 39
     - 71
   * - clock pin slew at TT
     - 52.1 ps
     - 61.6 ps
   * - routing rule markers
     - 0
     - 272 + 1,911 + 775 corner spacing, 13,212 + 1,343 + 1,407 minimum area
       (M2, M3, M4)

Third run: repair on the routed database
----------------------------------------

The third run rebuilt every stage with ``make part-final`` on the flow of
commit 1a02368, at 4 threads. Its routed database
(``7_route.odb``) is byte-identical to that of the second run, so the changes
below all lie in the repair on the routed database.

The routing and DRC markers of the second run were made by that repair, not by
the router. The repair extracted the wires and wrote its database in the same
session, and ``extract_parasitics`` drops the router's patches from every wire.
The routed database held 33,470 patches on 14,389 nets, and the repaired one
none. The patches are the router's minimum-area and via enclosure fixes, so
their loss gave the M2 to M4 minimum-area and corner-spacing markers and the
``V1.M2.EN.2`` markers, most of them where the pins lie densest in the
north-west corner. The extraction now runs in a session of its own, which only
writes the SPEF, and the repair reads that SPEF into the routed database.

The two M2 wires that the GDS lost are stubs that the router leaves at the M2
access point of a scan flop's ``SI`` pin (``u_fill/_4353_`` and
``u_skid/_7828_``)::

   NEW M2 ( 9117 116217 0 ) ( 9120 * )
   NEW M2 ( 9120 116217 ) ( 9405 * )

The first path is 3 nm long with no end extension and lies inside the second.
KLayout joins the two when it streams the DEF and warns, and the joined wire is
missing from the GDS. The route has 12 such paths shorter than 10 nm with a bare
end, 9 of them inside a longer path of the same net, and the repair now drops
those 9 from the database's wires. Streamed from the second run's route with
them dropped, the GDS came without either warning and its DEF differed from the
routed one in exactly those 9 lines.

The slow pins are nets that the route took around the crowded corner.
``u_fill/_0039_`` (``_4497_/QN`` to two gates) spans 56 um but was routed with
256 um of wire, 192 um of it on M3, and ``u_fill/_0482_`` (``_4181_/QN``) spans
43 um with 225 um. Their slew at placement was 98 to 148 ps, so only the
extracted wires show the miss. A buffer beside every driver of a net over 30 um
that leaves the corner was tried at placement and would have added 514 buffers
there, nearly all on fill data nets that are met, so it was dropped before the
tree. The repair now runs ``repair_design`` against the extracted wires instead,
with a 20 % slew margin. It found 25 slew and 4 capacitance misses and mended
them with 22 buffers and one resized cell.

The six clock pins over 60 ps at TT hang on ``clkbuf_leaf_29_u_skid/skid_clk``,
a ``BUFx8`` that the second run had already swapped to SLVT. Its 20 registers
read 69.1 ps at SS with the extracted wires. Each tree buffer that drives a pin
over 58 ps at SS now takes the next size in SLVT, and three did.

Hold read -2.2 ps at FF on the routed database. The repair takes every endpoint
to 8 ps against the extracted wires, which needed 277 hold buffers. The new
cells are legalized with every other cell locked. Without the lock the first
trial moved 1,335 cells and would have routed 4,715 nets again. With it, 4 cells
moved and 605 nets are routed again.

.. list-table::
   :header-rows: 1

   * - Step of the repair
     - Second run
     - Third run
   * - patches in the written database
     - 0 of 33,470
     - all kept
   * - wire stubs dropped
     -
     - 9
   * - cells added, moved
     - none
     - 299, 4
   * - nets routed again
     - none
     - 605

The incremental detailed route did not converge in the time left. Its first
pass left 4,940 markers, and after 31 passes and 57 minutes 10 were still open,
so the run was stopped there. The markers after each pass were::

   4940 1364 1123 882 753 611 533 425 387 387 278 218 180 159 92 74
   73 784 154 113 82 37 22 20 17 17 17 13 13 11 10 10

Open
----

The third run has no sign-off. Its incremental detailed route was still
working through its markers when the run was stopped, so the repair wrote no
``8_eco.odb``, and neither the final stage, ``make part-views`` nor
``signoff run`` ran on it. The patch and stub fixes were checked on the
second run's route only (patch count, DEF difference and the GDS stream), not
by sign-off's routing, DRC and LVS checks.

The 299 new cells land in the most crowded rows, and that is where the
incremental route fails to converge. Most of them are the 277 hold buffers. The
next run should take most of the hold margin before the detailed route (the
route stage's ``route_hold_margin``), so that the repair on the routed database
only adds the slew buffers and a few hold buffers, and should leave room in
the north-west corner for them, for example with a lower placement density
there.

Sign-off's ``record`` check and the stale pending rows (``kvg_part:slack``,
and ``kvg_part:clocks`` and ``kvg_part:electrical`` once those pass) need
``runs/signoff.csv`` and ``signoff/pending`` to be brought up to date.

Not run on this database: ``make part-views``, flat timing with the top, and
the top's flow.
