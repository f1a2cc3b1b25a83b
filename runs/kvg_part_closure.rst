Partition closure
=================

The first three runs below used the flow of commits 216199c and 1a02368, whose
final stage could not be built (see the third run). The fourth to sixth runs
bring that flow back with the changes that let the repair on the routed
database finish, and the sixth run's final database is signed off (see Sign-off
of the sixth run).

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

Left open by the third run
--------------------------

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

Fourth run: hold taken before the detailed route
------------------------------------------------

The fourth run rebuilt every stage with ``make part-route`` and ``make
part-eco`` at 4 threads, from main's synthesis, which names each flop after its
register bit (commit bb2a923), so cell names differ from the earlier runs.

Before it, the flow of commit 1a02368 was built on that synthesis through the
tree stage. Its hold repair after the tree inserted 2,437 ``BUFx2`` hold
buffers, 1,341 of them in front of the 512 ``u_fill/beat_data`` registers and
1,297 in the 20 um at the west end of the north band, where the fill pins land.
Every fill beat input needs about 25 ps at FF. Its budget counts from the
reference register's early arrival, and the register that captures it is timed
with the late one, so the 5 % derates alone take about 20 ps over the 196 ps of
tree at FF. The tree report before the repair showed it::

   184.0  184.0   clock network delay (propagated)
     0.0  184.0 v input external delay
    10.5  195.7 v input4912/Y (BUFx2_ASAP7_75t_L)
   205.7  205.7   clock network delay (propagated)
          -23.8   slack (VIOLATED)

A ``BUFx2`` gives 14 ps there, so each input took two or three. The kit's
``HB3xp67`` gives about 31 ps at FF for 20 % more area than a ``BUFx2``. On the
tree database with its hold buffers removed, a hold repair with ``HB4xp67``
freed used 1,386 cells and stopped at +1.3 ps, and one with ``HB3xp67`` used
1,396 and met the 10 ps margin.

The changes of this run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Setting
   * - placement
     - a partial blockage caps global placement at 45 % over the west 29 um of
       the north band, and is removed after it
     - ``place_partial_blockage``
   * - tree, global route, repair on the routed database
     - hold is repaired with ``HB3xp67_ASAP7_75t_R``, freed for the hold repair
       only
     - ``hold_cells``
   * - global route
     - hold margin of 20 ps, was 10 ps
     - ``route_hold_margin``

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of 1a02368
     - Fourth run
   * - hold cells after the tree
     - 2,437
     - 1,309
   * - densest 10 um bin at the west end of the north band
     - 87 %
     - 38 %
   * - setup, hold after the global-route repair
     -
     - +24.8 ps, +9.1 ps
   * - detailed route
     -
     - 0 markers, 3,485 s
   * - setup, hold on the extracted wires, before the repair
     -
     - -6.2 ps, -6.2 ps
   * - cells added by the repair on the routed database
     - 299 (third run)
     - 20, with 21 resized or moved and 78 nets routed again
   * - markers of the repair's detailed route after each pass
     - 10 after 31 passes (third run)
     - 921 72 66 20 3 3 0, in 1,351 s

The repair's route converged, but the repair itself broke setup and slew.
Setup fell from -6.2 ps to -48.6 ps, and 49 pins were over the 320 ps slew
limit at SS. ``repair_design`` ran with its 20 % margin on every net, and so
rebuffered an enable net of 84 ``u_req_queue`` loads that met the limit. The
new net's route read 443 ps::

    84   83.7   31.0   39.7 1007.5 ^ u_req_queue/load_slew9604/Y (BUFx24_ASAP7_75t_R)
     1    0.7   74.6  172.8 1180.3 v u_req_queue/_4235_/Y (NOR2x1_ASAP7_75t_L)

Only 8 pins on 3 nets were over the limit on the extracted wires, all of them
inverters that drive ``read_address[7]``, ``write_address[13]`` and
``write_address[15]`` for 80 to 113 um along the north band.

The worst register clock pin still read 68.9 ps at SS. Its leaf,
``clkbuf_leaf_29_u_skid/skid_clk``, drove 12 registers at x = 121 to 137 um
and 8 at x = 189 to 197 um, 76.7 um across, and the repair's upsizing to
``BUFx12`` in SLVT did not help, since the wire sets that slew. Five ``u_skid``
leaves spanned 66 to 79 um (half perimeter of their registers) after the tree.

Fifth run: split leaves and a narrower slew repair
--------------------------------------------------

The fifth run rebuilt the tree stage and the later stages with ``make
part-final``, with these changes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Setting
   * - tree
     - a leaf whose registers lie more than 60 um apart (half perimeter) is cut
       at its widest gap, and the far group gets a buffer of its own on the
       same parent net
     - ``leaf_split_span``
   * - global route
     - setup margin of 40 ps, was 25 ps, since the bank address path read 46 ps
       worse on the extracted wires than at global route
     - ``route_setup_margin``
   * - repair on the routed database
     - ``repair_design`` keeps its margin but is held to the nets that miss a
       limit, every other net being marked do-not-touch meanwhile
     -
   * - repair on the routed database
     - setup margin of 10 ps, was 5 ps
     - ``eco_setup_margin``

The tree split five leaves, for example::

   split clknet_leaf_29_u_skid\/skid_clk, 76.7 um across, moved 8 of 20 registers to clkbuf_leaf_split_2

At global route, setup and hold went from -55.6 ps and -7.7 ps to +9.8 ps and
+15.5 ps with the repair. The setup margin was not reached: the worst path is
``scan_in[0]`` to ``u_skid/out_key[77]_reg``, whose hold cell drives the wire
from the port buffer. The route stage took 2,725 s, and its detailed route
ended with no marker.

On the extracted wires before the repair, setup was +1.6 ps, hold +11.5 ps, no
pin was over a slew or capacitance limit, and no register clock pin read over
58 ps at SS, so the repair had one threshold voltage swap to make and no cell
to add. Its detailed route nonetheless went over the whole block: the first
pass took 7.5 minutes and left 50 markers on a route that had none, and the
run was stopped there. The repair now leaves the detailed route out when it
changed no net. Run again that way, the stage took 121 s, with setup
+14.5 ps, hold +11.5 ps and the worst register clock pin at 42.4 ps over the
corners.

``signoff run signoff/kvg_part.toml -j 4 --record`` on that database failed on
two open nets, besides the three pending rows under which nothing failed any
more (slack, clocks and electrical)::

   FAIL  lvs          fail opens: 2 of 24107 nets open: write_address[17] (_077_/B on M1 at 132.705 116.290 um
                      does not reach _161_/A), net4289 (_119_/B on M1 at 89.667 116.990 um does not reach _091_/B)

Both are the nets of ``u_fill/_2086_``, the inverter that the resizer swapped to
SLVT. The resizer's swap reaches the global router through its database
callback, which marks the cell's nets for the incremental route, and closing
that route takes their wires off. Both nets had no wires in ``8_eco.odb``. A
swap made on the database directly, outside the incremental route, keeps them.
The other checks, DRC and the bench included, passed.

Sixth run: swaps on the database
--------------------------------

The repair on the routed database now makes its own threshold voltage swaps,
before the incremental route opens. Each round takes the worst path under
``eco_setup_margin`` and swaps every LVT or RVT cell on it that has an SLVT
twin in use, for at most ``eco_swap_paths`` rounds. After the incremental
route, every net without wires is routed again, and the stage stops if a net
still has none when the database is written.

The sixth run rebuilt the tree stage and the later stages with ``make
part-final`` and ``make part-views`` at 4 threads, since the back-end settings
changed. Synthesis to the repair stage are the fourth run's, from the same
inputs. The tree, the global route and the detailed route repeated the fifth
run's figures exactly (the same stage summaries, 9,808 markers after the first
pass of the detailed route and none after the last). The repair's log::

   swapped 5 cells to SLVT, setup WNS 14.5 ps at SS
   upsized 0 tree buffers to SLVT for clock pin slew above 58 ps at SS
   repairing 0 nets over the slew or capacitance limit
   added 0 cells, resized or moved 0, routing 0 nets again
   0 nets without wires after the global route
   no net changed, so the routed wires stand
   dropped 13 wire stubs inside longer wires
   worst register clock pin slew 42.4 ps over the corners

The swapped cells are the bank address path's ``u_fill/_2086_``, ``_161_``,
``_162_``, ``place4140`` and ``bank_pin_buffer_129``. The timing views read, in
the run of each corner: setup +17.2 ps and hold +18.6 ps at SS, +144.4 ps and
+13.5 ps at TT, +191.0 ps and +8.8 ps at FF.

.. list-table:: Stage times of the sixth run, 4 threads
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, scan (fourth run)
     - 10 s, 18 s, 0 s
   * - placement, repair (fourth run)
     - 119 s, 34 s
   * - tree
     - 416 s
   * - route (detailed route 2,368 s of it)
     - 2,923 s
   * - repair on the routed database (extraction, repair)
     - 28 s, 111 s
   * - final, netlist checks
     - 16 s, 16 s
   * - views (LEF, SPEF, SS, TT, FF)
     - 8 s, 11 s, 26 s, 23 s, 22 s
   * - total
     - 3,781 s (63 minutes)

The fifth run's route stage took 2,725 s on the same inputs, so the route time
varies by about 200 s with the machine's load.

Sign-off of the sixth run
-------------------------

``signoff run signoff/kvg_part.toml -j 4 --record`` on the sixth run's final
database, after the pending rows ``kvg_part:slack``, ``kvg_part:clocks``,
``kvg_part:electrical`` and ``stream_budget`` were removed, gave
``SIGNOFF PASS kvg_part: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`` after 1,117 s. The ``record`` check only
wrote the figures to ``runs/signoff.csv`` in that run. A second run without
``--record`` compared them and gave ``SIGNOFF PASS kvg_part: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``. The lines of both
are in the partition sign-off record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (FAIL)
     - Sixth run (PASS)
   * - setup at SS
     - +20.1 ps
     - +14.5 ps (``u_fill/write_address[1]_reg`` to ``value_bank[2]`` write data)
   * - hold at FF
     - +0.5 ps
     - +8.7 ps (``fill_data[358]`` to ``u_fill/beat_data[358]_reg``)
   * - port register skew at SS, TT, FF
     - 27.9 ps at SS
     - 27.1 ps, 20.2 ps, 17.3 ps (at most 47.2 ps)
   * - clock pin slew at TT
     - 61.6 ps
     - 36.3 ps
   * - pins over the 320 ps slew limit at SS
     - 71
     - 0, worst 300.1 ps at ``u_fill/beat_data[103]_reg/D``
   * - routing rule markers, opens, shorts
     - 272 + 1,911 + 775 corner spacing, 13,212 + 1,343 + 1,407 minimum area
     - 0, 0, 0
   * - DRC
     - ``V1.M2.EN.2`` and others
     - 0 in the judged rules (17,869 markers in the 12 rules that sign-off
       does not judge, 66 of 330 windows)
   * - placed cells, utilization (sign-off's count)
     - 21,856, 47.59 %
     - 22,483, 47.93 %
   * - SLVT share of cells
     - 0.35 %
     - 0.19 %
   * - power at TT on the workload, IR drop
     - 70.62 mW, 0.26 %
     - 70.52 mW, 0.39 % (VDD, at ``clkbuf_1_1__f_clk``)
   * - wire length
     -
     - 320,387 um, 250,578 vias

Open
----

Hold inside the block is 8.7 ps at FF by sign-off (11.5 ps by the flow's own
report). Flat timing with the top was not run on these views. Flat timing is
expected to read hold a few picoseconds worse than the block alone, which this
margin allows for, but that is not checked. The top's flow has not been run on
these views either.

The worst slew pin at SS (300.1 ps against 320 ps) is the D pin of a fill beat
register, behind its ``HB3xp67`` hold cell. The hold cells are weak, and the
route stage repairs slew before it repairs hold, so the hold cells that it
adds are held only to the limit itself, by the repair on the routed database.

The DRC deck ran on 66 of the die's 330 windows, which sign-off draws; the
other windows were not checked in this run.

Clean rebuild
-------------

A clean clone of commit e3250e7 (the closure flow as merged) ran the landing
test, ``.ci/run``, on 4 cores beside other runs: 10 of 10 steps passed in
4,248 s, 3,674 s of them in the step that builds the partition through its
views for the top's synthesis. That build's ``final.v`` and SS Liberty view are
byte-identical to those of the signed-off sixth run.
