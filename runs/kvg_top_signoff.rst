Top sign-off
============

Repaired fifth run (repair stage of commit db81b86)
---------------------------------------------------

``signoff run signoff/kvg_top.toml -j 10 --only`` with every check but the
bench group (``lock,size,equiv,rtl,structure,crossings,placement,macros,grid,
routing,antenna,power,ir,lvs,drc,corners,parasitics,slack,clocks,electrical,
sdc,constrained,exceptions,levels``), on ``build/kvg_top/final.*`` built by make
from the fifth run's detailed route and the repair stage of commit db81b86
(top closure record), with the partition's passing run. 2,447 s, DRC the
longest. Verdict lines, as printed (figures line left out)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 82 s
   PASS  placement    4 of 4 items passed, 476 s
   PASS  grid         7 of 7 items passed, 525 s
   PASS  power        3 of 3 items passed, 569 s
   PASS  parasitics   3 of 3 items passed, 589 s
   OPEN  electrical   7 of 13 items passed, 590 s
   OPEN  slack        33 of 36 items passed, 592 s
   PASS  corners      11 of 11 items passed, 595 s
   PASS  rtl          7 of 7 items passed, 603 s
   PASS  macros       15 of 15 items passed, 641 s
   FAIL  lvs          7 of 8 items passed, 885 s
           fail pending/*: nothing fails under the pending row kvg_top:lvs: remove the row
   PASS  ir           2 of 2 items passed, 1042 s
   PASS  exceptions   3 of 3 items passed, 1394 s
   OPEN  clocks       5 of 10 items passed, 1394 s
   PASS  constrained  19 of 19 items passed, 1394 s
   PASS  sdc          20 of 20 items passed, 1399 s
   FAIL  routing      6 of 7 items passed, 1667 s
           fail pending/*: nothing fails under the pending row kvg_top:routing: remove the row
   FAIL  drc          3 of 4 items passed, 2447 s
           fail pending/*: nothing fails under the pending row kvg_top:drc: remove the row
           note: the deck ran on 321 of the die's 1605 windows; --seed draws others
           note: 277870 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL kvg_top-base (not signed off): 17 passed; failed: routing, drc, lvs;
   open: slack, clocks, electrical; not applicable: antenna; not run: design,
   bench, coverage, mutants, gatesim, frozen, rebuilt, faults, record

Routing, LVS and DRC failed only because their pending rows had nothing left
under them; the rows were then removed from ``signoff/pending`` (this run was
not repeated after that). DRC ran on 321 of the die's 1,605 windows, the
sign-off command's own draw. The open items:

.. code-block:: text

   setup/func/SS   -12.9 ps  u_distributor/req_row_valid[11]_reg into itself; 3 of 15,056 endpoints
   hold/func/FF     -9.3 ps  fill_data[492] into u_fill/port_data[492]_reg; 4 endpoints
                             (out3_ready into u_part3 -7.6 ps, fill_data[466] -4.0, fill_data[462] -0.4)
   slew SS/TT/FF   542/510/506 pins, worst u_fill/_5619_/A 864.1 ps at SS
   port_skew       58.3 ps at SS (29 of 1,192 port registers), 51.6 ps at TT, 48.4 ps at FF,
                   against 47.2 ps; u_fill/port_data[462]_reg
   clock slew      83.9 ps at TT, u_fill/stage_valid[2]_reg/CLK, 2 pins

Power 321.6 mW at TT on the workload, IR drop 2.05 % on VDD and 2.09 % on VSS
(14.6 mV, at ``u_part3``) against 2.5 %, cell area 6,368.1 um2, wire length
948,210 um.

Bench group on the same database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks left out above ran afterwards on the same ``build/kvg_top/final.*``
(``signoff run signoff/kvg_top.toml -j 6 --only
design,bench,coverage,mutants,gatesim,rebuilt,goals,faults,record``)::

   PASS  design       14 of 14 items passed, 37 s
   PASS  bench        15 of 15 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 78 s
   PASS  gatesim      24 of 24 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 326 s
   PASS  record       5 of 5 items passed, 0 s
   SIGNOFF FAIL kvg_top-base (not signed off): 6 passed; failed: goals; not
   applicable: rebuilt, faults; not run: lock, size, equiv, ...

The gate-level run passes on the final netlist, SLVT clock gates from the
repair's swaps included. ``goals`` failed
only because this run measured no layout figure (``die_area_um2``), which the
run above gave within its bound. ``runs/signoff.csv`` was then brought up to
this database's figures by runs of the same configuration with ``--only`` and
``--record``.

Routed port band layout (commit 40d8fe1)
----------------------------------------

``signoff run signoff/kvg_top.toml -j 5 --only`` with every layout, timing and
logic check (the function checks, which the landing test runs, and gatesim
were left out), on the full route of the top routing record, with the
partition's views and GDS of its last clean sign-off run. It took about
62 minutes, most of it DRC. Verdict::

   SIGNOFF FAIL kvg_top-base (not signed off): 12 passed; failed: rtl, routing,
   drc, lvs, parasitics, goals; open: ir, slack, clocks, electrical, levels; not
   applicable: antenna; not run: lock, design, bench, coverage, mutants,
   gatesim, frozen, rebuilt, faults, record


.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - size, structure, equiv, crossings, placement, macros, grid, power,
       corners, sdc, constrained, exceptions
     - PASS
     -
   * - routing, lvs, parasitics, drc
     - FAIL only on their pending rows
     - nothing else fails: the rows ``kvg_top:routing``, ``kvg_top:lvs``,
       ``kvg_top:parasitics`` and ``kvg_top:drc`` are removed; the deck ran
       on 321 of the die's 1,605 windows (3,727 s)
   * - slack
     - OPEN
     - setup -283.7 ps at SS (``fill_data[431]`` into
       ``u_fill/port_data[431]_reg``, 963 of 14,856 endpoints), -87.6 ps at
       TT; hold -14.8 ps at FF (``out3_ready`` into ``u_part3``), output hold
       -8.0 ps (161 array stream outputs)
   * - electrical
     - OPEN
     - 1,024 pins over the 320 ps slew limit at SS, worst 939.7 ps at
       ``hold_1_4239/A``
   * - clocks
     - OPEN
     - port register skew 54.8 ps at SS against 47.2 ps
       (``u_fill/port_data[159]_reg``, 1 of 1,097); clock slew met
   * - ir
     - OPEN
     - 35.80 % on VDD and 68.45 % on VSS, worst at ``output4847`` in the
       south port band under ``u_part3`` (1066.58, 0.54 um)
   * - levels
     - OPEN
     - the partition's views and GDS under this top are those of its earlier
       build, not of its passing run
   * - goals
     - ERROR
     - the bench's throughput goal has no figure, since the bench was not in
       this run's list
   * - rtl
     - FAIL
     - 1,034 of 6,056 registers' next states differ from the RTL, and 73 of
       the RTL's and 79 of the netlist's registers have no partner

Causes:

- IR: the south port band has no strap of its own. Its rows' M1 and M2 rails
  reach the mesh only through the M5 straps of the channels and the top
  region, since no M6 strap of the mesh crosses the band's 2.16 um, so the
  4,200 stream buffers draw their current along up to 210 um of rail. The
  flow's own IR run read 2.01 % and 2.10 % on the floorplan grid because it
  draws no current in the band before placement, so it did not show this.
  The band needs an M6 strap pair of its own, joined to the M5 stubs below and
  the M7 straps above.
- rtl: synthesis now names each flop after the wire it drives (commit
  bb2a923). For unpacked arrays such as ``u_park.entry_group`` and
  ``u_slots.in_flight`` those names do not follow the RTL's element order, so
  sign-off pairs registers by a name that belongs to another element. The
  netlist still equals its own synthesis (equiv passes), and the last sign-off
  with numbered flop names (commit ac14f16) passed rtl. The names must either
  follow the RTL's element order exactly or not claim an RTL name.
- Slack, slew and skew: the top's tree spread between SS and FF and the hold
  chains that it needs (top clock tree and top global route records), and no
  repair on the routed database yet. The slew misses are the weak HB cells of
  those chains on long wires.


Clean run of commit ac14f16
---------------------------

``make signoff-kvg_top`` (``signoff run signoff/kvg_top.toml -j 8 --record``)
inside the clean ``make signoff`` run, on the GDS of the top route record's
second try, in which every net is routed. It took 3,113 s. Verdict::

   SIGNOFF FAIL kvg_top-base (not signed off): 19 passed; failed: record; open:
   routing, ir, drc, lvs, parasitics, slack, clocks, electrical, levels; not
   applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Group
     - This run
     - First-pass run (SRAM nets left out)
   * - routing
     - 280 shorts and rule violations, no open net
     - 125 open nets, 157 shorts
   * - lvs
     - 151 shorts, among them VDD to VSS through ``clknet_trunk_channel_1``
     - 157 shorts, 125 opens
   * - parasitics
     - 4,200 of 43,298 nets, exactly the array stream nets
     - 4,325 of 43,294
   * - slack, setup at SS
     - -374.0 ps, 1,306 endpoints (``u_part3/done_fill_slot[2]`` into
       ``u_slots``)
     - -379.8 ps, 896 endpoints
   * - slack, hold at FF
     - -229.8 ps, 1,677 endpoints (``out3_ready`` into ``u_part3``)
     - -175.4 ps, 1,547 endpoints
   * - clocks
     - port skew 65.0 ps at SS (179 of 1,093), clock slew 77.8 ps at TT
       (2 pins)
     - 55.6 ps (157 of 1,093), 75.8 ps (4 pins)
   * - electrical
     - 2,303 slew pins at SS (worst 1.071 ns), 1 capacitance pin, 4,865
       unbuffered ports
     - 1,757 slew pins, 4 capacitance pins
   * - ir
     - 3.17 % VDD, 4.94 % VSS
     - 3.17 % VDD, 4.84 % VSS
   * - drc
     - 11 rule classes (M4 spacing 122, V6 spacing 96, M4 bends 44 and
       others)
     - rule markers of the capped route
   * - power
     - 317.12 mW, passed
     - 317.07 mW
   * - levels
     - open: the partition's run is OPEN
     - the partition's run said FAIL
   * - record
     - failed: the pending row ``kvg_top:record`` was stale, since this run
       wrote its figures; the row is removed
     - failed: 11 figures missing

The array stream nets have no parasitics because each top port stands on its
partition pin, so the router draws no wire. The trunk net
``clknet_trunk_channel_1`` has shorts to VDD on M5 and M6 at x = 554 to 618 um
in the routing check's list, and the LVS short that joins VDD and VSS runs
through it. Both are listed on the pending list with the other misses.

First-pass run (SRAM nets left out)
-----------------------------------

``signoff run signoff/kvg_top.toml -j 14 --out build/signoff/kvg_top`` on the
GDS of the top first-pass route record (flow of commit 09b42f1), started at
19:36 UTC and ended at 20:14 UTC. The lines below are the run's own verdicts
and failures, cut at 200 characters.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 31 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    2 of 2 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  gatesim      24 of 24 items passed, 152 s
   PASS  placement    4 of 4 items passed, 198 s
   PASS  grid         7 of 7 items passed, 415 s
   FAIL  parasitics   0 of 3 items passed, 467 s
           fail SS: 4325 of 43294 loaded nets have no or partial parasitics (unrouted or open?): out0_key[0], out0_key[100], out0_key[101], out0_key[102], out0_key[103] and 4320 more
           fail TT: 4325 of 43294 loaded nets have no or partial parasitics (unrouted or open?): out0_key[0], out0_key[100], out0_key[101], out0_key[102], out0_key[103] and 4320 more
           fail FF: 4325 of 43294 loaded nets have no or partial parasitics (unrouted or open?): out0_key[0], out0_key[100], out0_key[101], out0_key[102], out0_key[103] and 4320 more
   PASS  mutants      2 of 2 items passed, 478 s
   FAIL  electrical   0 of 13 items passed, 479 s
           fail slew/func/SS: 1757 pins over; worst u_fill/_7641_/SI 1.073 ns (at most 0.32), u_fill/_6950_/D 0.9894 ns (at most 0.32)
           fail capacitance/func/SS: 4 pins over; worst u_fill/_7712_/QN 71.67 fF (at most 46.08), u_fill/_7709_/QN 61.93 fF (at most 46.08)
           fail slew/func/TT: 1454 pins over; worst u_fill/_6950_/D 0.9227 ns (at most 0.32), place21142/A 0.8887 ns (at most 0.32)
           fail capacitance/func/TT: 4 pins over; worst u_fill/_7712_/QN 71.85 fF (at most 46.08), u_fill/_7709_/QN 62.11 fF (at most 46.08)
           fail slew/func/FF: 1385 pins over; worst u_fill/_6950_/D 0.8866 ns (at most 0.32), u_fill/_7912_/D 0.8546 ns (at most 0.32)
           fail capacitance/func/FF: 4 pins over; worst u_fill/_7712_/QN 72.13 fF (at most 46.08), u_fill/_7709_/QN 62.39 fF (at most 46.08)
           fail slew/shift/SS: 1757 pins over; worst u_fill/_7641_/SI 1.073 ns (at most 0.32), u_fill/_6950_/D 0.9894 ns (at most 0.32)
           fail capacitance/shift/SS: 4 pins over; worst u_fill/_7712_/QN 71.67 fF (at most 46.08), u_fill/_7709_/QN 61.93 fF (at most 46.08)
           fail slew/shift/TT: 1454 pins over; worst u_fill/_6950_/D 0.9227 ns (at most 0.32), place21142/A 0.8887 ns (at most 0.32)
           fail capacitance/shift/TT: 4 pins over; worst u_fill/_7712_/QN 71.85 fF (at most 46.08), u_fill/_7709_/QN 62.11 fF (at most 46.08)
           fail slew/shift/FF: 1385 pins over; worst u_fill/_6950_/D 0.8866 ns (at most 0.32), u_fill/_7912_/D 0.8546 ns (at most 0.32)
           fail capacitance/shift/FF: 4 pins over; worst u_fill/_7712_/QN 72.13 fF (at most 46.08), u_fill/_7709_/QN 62.39 fF (at most 46.08)
   FAIL  slack        25 of 36 items passed, 479 s
           fail setup/func/SS: -0.37981 ns (at least 0), u_part3/done_fill_slot[1] to u_slots/_10776_/D; 896 of 14857 endpoints miss, by 46.25 ns in all
           fail hold/func/SS: -0.15379 ns (at least 0), fill_data[303] to u_fill/_5971_/D; 1330 of 14857 endpoints miss, by 115.7 ns in all
           fail setup/func/TT: -0.25017 ns (at least 0), u_part3/done_fill_slot[1] to u_slots/_10776_/D; 9 of 14857 endpoints miss, by 1.456 ns in all
           fail hold/func/TT: -0.14325 ns (at least 0), out3_ready to u_part3/out_ready; 1389 of 14857 endpoints miss, by 83.53 ns in all
           fail setup/func/FF: -0.16731 ns (at least 0), u_part3/done_fill_slot[1] to u_slots/_10776_/D; 8 of 14857 endpoints miss, by 0.7976 ns in all
           fail hold/func/FF: -0.17543 ns (at least 0), out3_ready to u_part3/out_ready; 1547 of 14857 endpoints miss, by 59.83 ns in all
           fail output_hold/func/FF: -0.012084 ns (at least 0), u_fetch/_1064_/QN to fetch_data[39]; 53 of 4274 endpoints miss, by 0.3265 ns in all
           fail hold/shift/SS: -0.15379 ns (at least 0), fill_data[303] to u_fill/_5971_/D; 1330 of 14857 endpoints miss, by 115.7 ns in all
           fail hold/shift/TT: -0.14325 ns (at least 0), out3_ready to u_part3/out_ready; 1389 of 14857 endpoints miss, by 83.53 ns in all
           fail hold/shift/FF: -0.17543 ns (at least 0), out3_ready to u_part3/out_ready; 1547 of 14857 endpoints miss, by 59.83 ns in all
           fail output_hold/shift/FF: -0.012084 ns (at least 0), u_fetch/_1064_/QN to fetch_data[39]; 53 of 4274 endpoints miss, by 0.3265 ns in all
   PASS  corners      11 of 11 items passed, 480 s
   PASS  power        3 of 3 items passed, 561 s
   PASS  macros       15 of 15 items passed, 669 s
   PASS  rtl          7 of 7 items passed, 817 s
   FAIL  ir           0 of 2 items passed, 904 s
           fail drop/VDD: 3.1663 % (at most 2.25), 22.2 mV at u_part3 (964.317, 72.882)
           fail drop/VSS: 4.8361 % (at most 2.25), 33.9 mV at place20730 (48.924, 130.68)
   FAIL  lvs          5 of 7 items passed, 999 s
           fail shorts: 157 shorts: VDD to clknet_leaf_20_clknet_tap_0_regs to clknet_tap_0 to net19454, VSS to net20153 to u_fill/gen_stage[3].u_gate.enable to u_window/_02297_, answer_valid to u_transl
           fail opens: 125 of 43314 nets open: net22398 (u_park/_3804_/A1 on M1 at 181.638 48.402 um does not reach u_distributor/_1572_/A), net22400 (u_park/_3808_/A1 on M1 at 181.565 51.642 um does not
   PASS  exceptions   3 of 3 items passed, 1136 s
   FAIL  clocks       5 of 10 items passed, 1136 s
           fail port_skew/func/SS/clk: 0.05556 ns (at most 0.04715), u_fetch/_1049_/CLK at 0.8829, mean 0.9384; 157 of 1093 port registers over
           fail slew/func/TT: 75.751 ps (at most 60), u_fill/_5644_/CLK; 4 of 6192 pins over
           fail port_skew/func/TT/clk: 0.055387 ns (at most 0.04715), u_fetch/_1049_/CLK at 0.6459, mean 0.7013; 174 of 1093 port registers over
           fail port_skew/func/FF/clk: 0.055362 ns (at most 0.04715), u_fetch/_1049_/CLK at 0.5064, mean 0.5617; 180 of 1093 port registers over
           fail slew/shift/TT: 75.751 ps (at most 60), u_fill/_5644_/CLK; 4 of 6192 pins over
   PASS  constrained  19 of 19 items passed, 1137 s
   PASS  sdc          20 of 20 items passed, 1141 s
   FAIL  routing      3 of 33 items passed, 1486 s
           fail opens: 125 of 43312 signal nets open: net22398 (u_park/_3804_/A1 on M1 at 181.629 48.480 um does not reach u_distributor/_1572_/A), net22400 (u_park/_3808_/A1 on M1 at 181.575 51.719 um d
           fail rules/Cut_Short/V2: 2 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: u_window/_00019_ and u_window/net18057 at 82.305 56.349 um, u_window/_02542_ and u_window/net17946 at
           fail rules/Lef58CutSpacingTable/V3: 90 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: VDD and net21180 at 633.413 88.263 um, VSS and u_window/net22302 at 109.410 78.324 um, cl
           fail rules/Lef58CutSpacingTable/V4: 59 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: clknet_0_clknet_tap_2 at 631.860 122.940 um, clknet_2_2_0_u_fill/gen_stage[0].u_gate.gate
           fail rules/Lef58CutSpacingTable/V5: 39 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: fill_data[141] at 0.540 65.072 um, fill_data[147] at 0.588 66.224 um, fill_data[293] at 0
           fail rules/Lef58CutSpacingTable/V6: 450 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: net19954 at 415.184 114.608 um, net19956 at 593.552 109.232 um, net19956 at 597.584 109.
           fail rules/Lef58EolKeepOut/M2: 1017 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: clknet_0_u_fill/gen_stage[2].u_gate.gated_clk and inst:u_fill/_7364_ at 407.971 79.524 um, c
           fail rules/Lef58EolKeepOut/M3: 175 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: VDD and net21180 at 633.418 88.263 um, VDD and u_window/_02688_ at 82.527 65.094 um, VSS and 
           fail rules/Lef58EolKeepOut/M4: 177 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: VDD and u_window/_03959_ at 82.635 79.101 um, VDD and u_window/_03959_ at 82.635 79.104 um, V
           fail rules/Lef58EolKeepOut/M5: 6 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: clknet_tap_0 and u_window/_02772_ at 94.656 66.500 um, clknet_tap_0 and u_window/_02772_ at 94.
           fail rules/Lef58EolKeepOut/M6: 156 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: net19954 at 414.948 114.560 um, net19954 at 414.948 114.576 um, net19954 at 414.948 114.592 u
           fail rules/Lef58SpacingEndOfLine/M2: 246 in /var/cache/kvg/build/signoff/kvg_top/routing/violations.txt: clknet_leaf_7_u_fill/gen_stage[2].u_gate.gated_clk and inst:u_fill/_7690_ at 410.346 13
   FAIL  drc          3 of 11 items passed, 1888 s
           fail rule/M4.AUX.3: 40 of 'M4 may not bend' at (104.12, 81.82) in kvg_top, (104.22, 81.82) in kvg_top, (103.93, 82.08) in kvg_top and 37 more; stock blocks have none
           fail rule/M4.S.1: 52 of 'Min. vertical spacing between M4 : 24nm' at (76.98, 62.63) in kvg_top, (76.98, 62.62) in kvg_top, (71.77, 66.12) in kvg_top and 49 more; stock blocks have none
           fail rule/M4.S.2: 74 of 'Min. horizontal spacing between M4 : 40nm' at (102.63, 81.42) in kvg_top, (102.66, 81.42) in kvg_top, (49.81, 80.70) in kvg_top and 71 more; stock blocks have none
           fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (66.68, 75.64) in kvg_top, (66.68, 75.64) in kvg_top, (239.44, 22.69) in kvg_top and 1 more; stock blocks have none
           fail rule/M6.S.2: 36 of 'Min. horizontal spacing between M6 : 40nm' at (418.93, 118.54) in kvg_top, (418.93, 118.54) in kvg_top, (414.95, 118.54) in kvg_top and 33 more; stock blocks have none
           fail rule/V4.S.1-2-3: 27 of 'Min. spacing between V4 : 33nm' at (74.48, 63.95) in kvg_top, (169.14, 81.28) in kvg_top, (67.81, 86.65) in kvg_top and 24 more; stock blocks have none
           fail rule/V5.S.1-2-3: 16 of 'Min. spacing between V5 : 33nm' at (74.75, 102.83) in kvg_top, (0.59, 98.67) in kvg_top, (414.95, 118.54) in kvg_top and 13 more; stock blocks have none
           fail rule/V6.S.1-2-3: 63 of 'Min. spacing between V6 : 45nm' at (415.18, 114.61) in kvg_top, (637.26, 130.86) in kvg_top, (418.13, 144.56) in kvg_top and 60 more; stock blocks have none (in th
   FAIL  levels       0 of 1 items passed, 0 s
           fail kvg_part: build/signoff/kvg_part/report.json says FAIL
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       6 of 7 items passed, 0 s
           fail listed: 11 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, excepted_endpoints, exceptions and 6 more
   SIGNOFF FAIL kvg_top-base (not signed off): 20 passed; failed: routing, ir, drc, lvs, parasitics, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Reading
-------

- Opens and parasitics: the 141 SRAM nets that the first-pass route leaves
  out, the nets that its capped detailed route left open (125 signal nets open
  in the routing check), and the south-edge output nets reported without full
  parasitics, which were not looked into.
- LVS shorts (157) and the routing rule counts come from the same capped
  detailed route (4,140 markers at its end).
- Slack: setup -379.8 ps at SS, from ``u_part3/done_fill_slot[1]`` into
  ``u_slots``, and hold -175.4 ps at FF, ``out3_ready`` into ``u_part3``: no
  repair has run after the tree (top clock tree record).
- IR drop: 3.17 % on VDD (at ``u_part3``) and 4.84 % on VSS against 2.25 %,
  with the bump feed points of ``signoff/kvg_top.toml`` and each partition
  counted at the 70.46 mW of its own run.
- Power passed on the workload: 317.07 mW, with each partition at the 70.46
  mW of its own run.
- Clocks: port register skew 55.6 ps at SS against 47.2 ps (157 of 1,093 port
  registers), and clock slew 75.8 ps at TT at 4 pins against 60 ps.

Every failing check here is a miss of this pass, listed in ``signoff/pending``
under the top's own rows.
