Runs
====

Each row is one run of the flow at 8 threads. Setup is at SS with 5 % OCV and
28 ps of uncertainty, hold at FF. Up to detailed placement the clocks are ideal
and the parasitics are the placement's estimates, and overflow is the placer's
density overflow at the end of global placement. From the clock tree on the
clocks are propagated, the stage column names the parasitics, and overflow is
the global router's total. SRAM timing rests on typical-only views, so every
slack is an estimate. The top's utilization counts the partitions and its two
macros over its core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - :doc:`kvg_part_band_fences`
     - ``kvg_part``
     - repair, stopped by DPL-0036
     - -266.1
     - -118,818.6
     - -9.4
     - 0.158
     - not run
     - 14,703
     - 44.81 %
   * - :doc:`kvg_part_placement`
     - ``kvg_part``
     - detailed placement
     - +88.3
     - 0
     - -9.4
     - 0.099
     - not run
     - 15,701
     - 45.33 %
   * - :doc:`kvg_top_placement`, earlier RTL
     - ``kvg_top``
     - detailed placement
     - +5.5
     - 0
     - -9.4
     - not kept
     - not run
     - 38,159
     - 84.73 %
   * - :doc:`kvg_top_placement`, earlier RTL
     - ``kvg_top``
     - detailed placement
     - -39.2
     - -1,460.6
     - -9.2
     - not kept
     - not run
     - 37,865
     - 84.65 %
   * - :doc:`kvg_top_placement`, earlier RTL
     - ``kvg_top``
     - detailed placement
     - -2.9
     - -5.9
     - -9.4
     - not kept
     - not run
     - 37,351
     - 84.66 %
   * - :doc:`kvg_top_placement`
     - ``kvg_top``
     - detailed placement
     - -40.2
     - -2,238.8
     - -9.3
     - 0.091
     - not run
     - 36,862
     - 84.67 %
   * - :doc:`kvg_top_window_depth`, depth 26, 4 threads
     - ``kvg_top``
     - detailed placement
     - -85.0
     - -45,301.1
     - -9.3
     - not kept
     - not run
     - 52,222
     - 85.84 %
   * - :doc:`kvg_part_first_route`
     - ``kvg_part``
     - global route after the clock tree
     - not timed
     - not timed
     - not timed
     - 24,207
     - not run
     - 15,701 before the tree
     - 45.33 %
   * - :doc:`kvg_part_clock_tree`, first official tree
     - ``kvg_part``
     - clock tree and repair, placement parasitics
     - +38.5
     - 0
     - +8.9
     - not run
     - not run
     - 19,229
     - 46.27 %
   * - :doc:`kvg_part_routing`, soft blockages in a scratch placement
     - ``kvg_part``
     - global route and repair, global route parasitics; detailed route not started
     - -135.7
     - -1,252.4
     - -6.4
     - 0
     - not run
     - 19,926
     - 46.66 %
   * - :doc:`kvg_part_clock_tree`, current tree
     - ``kvg_part``
     - clock tree and repair, placement parasitics
     - +13.9
     - 0
     - +8.5
     - not run
     - not run
     - 20,169
     - 46.50 %
   * - :doc:`kvg_top_clock_tree`, no repair, 4 threads
     - ``kvg_top``
     - clock tree, placement parasitics
     - -341.0
     - -87,152.9
     - -280.4
     - not run
     - not run
     - 38,430
     - 84.82 %
   * - :doc:`kvg_part_signoff`
     - ``kvg_part``
     - routed, extracted by sign-off
     - -25.5
     - -86.5
     - -5.7
     - 0
     - 0
     - 20,456
     - 47.25 %
   * - :doc:`kvg_top_clock_tree`, tap tree, ``make signoff`` of 86fe489
     - ``kvg_top``
     - clock tree, placement parasitics; route stopped by DRT-0073
     - -251.6
     - not read
     - -77.0
     - 31,026
     - not run
     - not read
     - not read
   * - :doc:`kvg_top_routing`
     - ``kvg_top``
     - first-pass route, global route parasitics
     - -364.2
     - -44,612.3
     - -139.2
     - 27,678
     - 4,140
     - 37,792 placed
     - 84.74 % placed
   * - :doc:`kvg_top_routing` (every pin reached)
     - ``kvg_top``
     - first-pass route, global route parasitics
     - -452.8
     - -110,328.5
     - -171.7
     - 31,047
     - 5,094
     - 38,409 routed
     - 84.82 % routed
   * - :doc:`kvg_top_signoff` (clean run of ac14f16)
     - ``kvg_top``
     - sign-off, extracted
     - -374.0
     - -101,500
     - -229.8
     - 31,047
     - 5,094 router markers
     - 38,409
     - 84.93 %
   * - :doc:`kvg_top_channel_fences`
     - ``kvg_top``
     - repair, stopped in detailed placement
     - -974.4 (global placement)
     - not read
     - not read
     - 0.138 (placer, diverged)
     - not run
     - not read
     - not read
   * - :doc:`kvg_part_eco`
     - ``kvg_part``
     - repair on the routed database, stopped in detailed route
     - -25.5 (before)
     - not read
     - -5.7 (before)
     - not read
     - 746,723 (router, 70 % of its first pass)
     - 20,456 and 42 added
     - not read
   * - :doc:`kvg_part_eco` (every net routed again)
     - ``kvg_part``
     - repair on the routed database, extracted
     - -52.0
     - not read
     - 1.7
     - not read
     - 0
     - 20,456 and 42 added
     - not read
   * - :doc:`kvg_top_floorplan`
     - ``kvg_top``
     - detailed placement, port band and channel stages
     - -12.8
     - -142.9
     - 5.0
     - not read
     - not run
     - 42,696
     - 82.67 % starting
   * - :doc:`kvg_top_global_route` (pins' height, M6 at 0.25)
     - ``kvg_top``
     - global route, overflow allowed, first-pass tree
     - not read
     - not read
     - not read
     - 23,903
     - not run
     - not read
     - not read

   * - :doc:`kvg_top_global_route` (M6 at full capacity)
     - ``kvg_top``
     - global route, overflow allowed, first-pass tree
     - not read
     - not read
     - not read
     - 527
     - not run
     - not read
     - not read

   * - :doc:`kvg_top_global_route` (fill bus spread, first-pass tree)
     - ``kvg_top``
     - global route, stopped in its repair
     - -688.7
     - -69,699.6
     - -126.5
     - 0
     - not run
     - 43,407
     - 83.79 %

   * - :doc:`kvg_top_global_route` (rebuilt tree)
     - ``kvg_top``
     - global route, stopped in its repair
     - -721.1
     - -58,246.6
     - -9.8
     - 0
     - not run
     - not read
     - not read

   * - :doc:`kvg_top_clock_tree` (rebuilt tree)
     - ``kvg_top``
     - tree and its repair, placement parasitics
     - -9.5
     - -30.3
     - -2.0
     - not run
     - not run
     - 48,944
     - not read

   * - :doc:`kvg_part_closure` (run 2)
     - ``kvg_part``
     - sign-off, FAIL
     - 20.1
     - not read
     - 0.5
     - not read
     - 11,897 (sign-off's deck)
     - 21,856
     - 47.59 %

   * - :doc:`kvg_part_closure` (run 6, 4 threads)
     - ``kvg_part``
     - sign-off, PASS
     - +14.5
     - 0
     - +8.7
     - 0
     - 0 (sign-off's deck)
     - 22,483
     - 47.93 %

   * - :doc:`kvg_top_eco` (eco1 on ac14f16)
     - ``kvg_top``
     - ECO, changed nets globally routed only
     - not comparable
     - not read
     - not comparable
     - not read
     - not run
     - 22 added
     - not read


   * - :doc:`kvg_top_closure` (chains at most setup room)
     - ``kvg_top``
     - tree and its repair, placement parasitics
     - -235.8
     - -1,108.3
     - -65.3
     - not run
     - not run
     - 50,103
     - 84.12 %

   * - :doc:`kvg_top_closure` (first pin with room)
     - ``kvg_top``
     - tree and its repair, placement parasitics
     - -291.6
     - -1,443.1
     - -66.4
     - not run
     - not run
     - 48,865
     - 84.06 %

   * - :doc:`kvg_top_closure` (one chain per launch pin and round)
     - ``kvg_top``
     - tree and its repair, placement parasitics
     - +19.8
     - 0
     - -64.7
     - not run
     - not run
     - 49,046
     - 84.07 %

   * - :doc:`kvg_top_closure` (the same tree)
     - ``kvg_top``
     - global route, stopped in its repair (DPL-0036)
     - -113.9
     - -12,368.1
     - -11.3
     - 0 after 49 extra iterations
     - not run
     - 49,046
     - 84.07 %

   * - :doc:`kvg_top_closure` (repeaters on the fill bus spans)
     - ``kvg_top``
     - global route, stopped with overflow (GRT-0116)
     - +16.2 (after the tree)
     - 0 (after the tree)
     - -34.3 (after the tree)
     - 23 after 50 extra iterations
     - not run
     - 49,242
     - 84.19 %

   * - :doc:`kvg_top_closure` (M6 capacity over the partitions)
     - ``kvg_top``
     - detailed route, judged by a scratch sign-off run (extracted)
     - -197.8
     - -56,070 (sign-off's sum)
     - -96.5
     - 0 after 5 extra iterations
     - 0
     - 49,316
     - 84.20 %

   * - :doc:`kvg_top_closure` (tree stage on every net's estimate, fourth run)
     - ``kvg_top``
     - global route, after its repair
     - -64.0
     - -2,882.0
     - -11.7
     - 0 after 3 extra iterations
     - not run
     - 46,103
     - 84.07 %

   * - :doc:`kvg_top_closure` (fourth run)
     - ``kvg_top``
     - detailed route, judged by a scratch sign-off run (extracted)
     - -124.5
     - -12,890 (sign-off's sum)
     - -50.1
     - 0 after 3 extra iterations
     - 0
     - 46,103
     - 84.07 %

   * - :doc:`kvg_top_closure` (fifth run: intake head register, trunk calibrated on span delays)
     - ``kvg_top``
     - global route, after its repair
     - -53.9
     - -3,742.6
     - -44.3
     - 0
     - not run
     - 45,957
     - 84.06 %

   * - :doc:`kvg_top_closure` (fifth run, detailed route at 14 threads)
     - ``kvg_top``
     - detailed route, judged by a scratch sign-off run (extracted)
     - -86.5
     - -3,507 (sign-off's sum)
     - -53.6
     - 0
     - 0
     - 45,957
     - 84.18 %

   * - :doc:`kvg_top_closure` (fifth run, repair on the routed database at 10 threads)
     - ``kvg_top``
     - repair stage, its own extraction
     - -122.7
     - -6,820.3
     - -29.7
     - 0
     - 0
     - 46,416
     - 84.08 %

   * - :doc:`kvg_top_closure` (fifth run, repair with the trunk buffer fix, slew repair on non-span nets, report in its own session)
     - ``kvg_top``
     - repair stage, its own extraction (two trunk spans cut by its route)
     - -123.5
     - -6,886.5
     - -30.7
     - 0
     - 0
     - 46,464
     - 84.09 %

   * - :doc:`kvg_top_closure` (fifth run, repair writing the held clock wires back)
     - ``kvg_top``
     - repair stage, its own extraction; sign-off: LVS short and 12 spacing markers
     - -32.1
     - -1,704.6
     - -9.3 (sign-off -12.0)
     - 0
     - 0
     - 46,464
     - 84.09 %

   * - :doc:`kvg_top_closure` (fifth run, repair of commit db81b86: guides kept, clock rules off in the route, wider SLVT swaps)
     - ``kvg_top``
     - repair stage, its own extraction; sign-off: setup -12.9, hold -9.3, routing, LVS and DRC pass
     - -19.4
     - -89.4
     - -7.6 (sign-off -9.3)
     - 0
     - 0
     - 46,479
     - 84.09 %

   * - :doc:`kvg_top_closure` (sixth run, spans on a rule, ``TOP_SPAN_RULE=1``)
     - ``kvg_top``
     - global route and its repair; detailed route stopped in its first pass
     - -35.7
     - -193.7
     - -43.8
     - 0
     - not run
     - 46,256
     - 84.12 %

   * - :doc:`kvg_top_eco` (eco1 on the repaired fifth run, ECO stage of commit 3e22f21 and the ECO timing stage)
     - ``kvg_top``
     - ECO timing stage, its own extraction; sign-off: setup -12.9, hold -8.8, open only on the base's misses
     - -12.9
     - -77.9
     - -7.4 (sign-off -8.8)
     - 0
     - 0
     - 46,499
     - 84.20 %

   * - :doc:`kvg_top_eco` (eco2 on eco1's final database, ECO stage of commit 3e22f21 and the ECO timing stage)
     - ``kvg_top``
     - ECO timing stage, its own extraction; sign-off: setup -1,577.4 (the eviction acknowledge), hold -9.8
     - -1,472.7
     - not read
     - -7.7 (sign-off -9.8)
     - 0
     - 0
     - 46,638
     - 84.22 %

   * - :doc:`kvg_top_eco` (eco2's second build, patch of commit fa0d471 with its slot test registered, ECO stage of commit 8300975)
     - ``kvg_top``
     - ECO timing stage, its own extraction; sign-off: setup -459.3, hold -9.6, 203 cells added or moved
     - -377.1
     - -64,991.8
     - -7.8 (sign-off -9.6)
     - 0
     - 0
     - not read
     - not read

   * - :doc:`kvg_top_eco` (eco2's third build, patch of commit 43d8c44 on the idle bit of S, ECO stage of commit 8300975)
     - ``kvg_top``
     - ECO timing stage, its own extraction; partial sign-off: setup -556.1, hold -9.3, 219 cells added or moved
     - -508.9
     - not read
     - -7.4 (sign-off -9.3)
     - 0
     - 0
     - not read
     - not read

   * - :doc:`kvg_top_eco` (eco2's fourth build, patch of commit 42e80af with the acknowledge due from registers, ECO stage of commit 8300975)
     - ``kvg_top``
     - ECO timing stage, its own extraction; partial sign-off: setup -286.9, hold -9.0, 213 cells added or moved
     - -268.7
     - -128,957.2
     - -7.7 (sign-off -9.0)
     - 0
     - 0
     - not read
     - not read
   * - :doc:`kvg_part_closure` (rebuild of commit bcdcf8c on a new machine, the sixth closure run again)
     - ``kvg_part``
     - sign-off, SIGNOFF PASS
     - +14.5
     - 0
     - +8.7
     - 0
     - 0
     - not read
     - not read
   * - :doc:`kvg_top_closure` (rebuild of commit bcdcf8c on a new machine, detailed route before repair, the repair stage's extraction)
     - ``kvg_top``
     - detailed route
     - -81.9
     - -2,710.3
     - -54.1
     - 0
     - 0
     - 45,957
     - not read
   * - :doc:`kvg_top_closure` (the same rebuild after its repair stage, whose report stopped on an open trunk span)
     - ``kvg_top``
     - repair on the routed database, stopped in its report
     - -53.3 (open span)
     - -307.1
     - -15.7
     - 0
     - 0
     - 46,391
     - 84.09 %
