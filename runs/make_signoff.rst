Make signoff
============

Second end-to-end run (commit ac14f16)
--------------------------------------

``make signoff THREADS=8 TOP_THREADS=8`` ran from a clean clone of commit
ac14f16, with an empty build folder, on 8 cores (``taskset -c 0-7``), from
22:01 to 01:29 UTC (208 minutes). It rebuilt both levels to GDS, ran
``signoff`` on each with ``--record`` (which wrote ``runs/signoff.csv``, a
generated file, from this run), and then every own check. Its summary, as the
script printed it:

.. code-block:: text

   make signoff, 2026-12-25 01:29 UTC, 208 min
   item                     verdict     time  figure
   flow kvg_part            PASS      2413 s  (see build/signoff/items/flow_kvg_part.log)
   abstract kvg_part        PASS       105 s  (see build/signoff/items/abstract_kvg_part.log)
   flow kvg_top             PASS      5049 s  (see build/signoff/items/flow_kvg_top.log)
   signoff kvg_part         FAIL       605 s  SIGNOFF OPEN kvg_part (not signed off): 23 passed;  open: slack, clocks, electrical;  not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   signoff kvg_top          FAIL      3113 s  SIGNOFF FAIL kvg_top-base (not signed off): 19 passed;  failed: record;  open: routing, ir, drc, lvs, parasitics, slack, clocks, electrical, levels;  not applicable: lock, frozen, antenna, rebuilt, fa
   netlist kvg_part flow    PASS        16 s  1660 ports connected as in the database (0 are not); 2136 pins of 8 block instances connected as in the database (0 are not)
   netlist kvg_part signoff PASS        14 s  1660 ports connected as in the database (0 are not); 2136 pins of 8 block instances connected as in the database (0 are not)
   netlist kvg_top flow     PASS        22 s  4926 ports connected as in the database (0 are not); 6797 pins of 6 block instances connected as in the database (0 are not)
   netlist kvg_top signoff  PASS        27 s  4926 ports connected as in the database (0 are not); 6797 pins of 6 block instances connected as in the database (0 are not)
   flat timing SS           FAIL       104 s  setup all WNS -358.9 ps TNS -104378.0 ps 1436 endpoints below zero; hold all WNS -183.7 ps TNS -132647.4 ps 1307 endpoints below zero
   flat timing FF           FAIL       108 s  setup all WNS -141.9 ps TNS -1104.3 ps 25 endpoints below zero; hold all WNS -218.6 ps TNS -76311.7 ps 3397 endpoints below zero
   clock kvg_part SS        FAIL        22 s  insertion mean 311.1 ps; port registers: 2240, from 272.6 to 390.9 ps (skew 118.3 ps), worst 79.9 ps from the mean, 5 over the bar
   clock kvg_part FF        FAIL        21 s  insertion mean 179.2 ps; port registers: 2240, from 157.7 to 245.1 ps (skew 87.4 ps), worst 65.9 ps from the mean, 5 over the bar
   clock kvg_top SS         FAIL        45 s  insertion mean 940.5 ps; port registers: 1093, from 875.5 to 975.2 ps (skew 99.7 ps), worst 65.0 ps from the mean, 179 over the bar
   clock kvg_top FF         FAIL        37 s  insertion mean 563.9 ps; port registers: 1093, from 501.8 to 565.2 ps (skew 63.3 ps), worst 62.1 ps from the mean, 179 over the bar
   clock flat SS            FAIL        89 s  insertion mean 941.8 ps; port registers: 5565, from 833.6 to 1083.1 ps (skew 249.5 ps), worst 141.4 ps from the mean, 2438 over the bar; top registers at partition pins: 2408, from 880.0 to 1145.6 ps 
   clock flat FF            FAIL        84 s  insertion mean 604.6 ps; port registers: 5565, from 501.8 to 787.4 ps (skew 285.6 ps), worst 182.8 ps from the mean, 3743 over the bar; top registers at partition pins: 2408, from 508.5 to 805.2 ps (s
   slvt share               PASS        13 s  kvg_part: 34 of 20456 cells are SLVT, 0.17 % (limit 35.0 %); kvg_top: 1702 of 38409 cells are SLVT, 4.43 % (limit 35.0 %); unit: 1838 of 120233 cells are SLVT, 1.53 % (limit 35.0 %)
   scan kvg_part            PASS        30 s  SCAN SIM PASS: kvg_part, 4 passed, 0 failed, 30 s
   scan kvg_top             PASS       569 s  SCAN SIM PASS: kvg_top, 20 passed, 0 failed, 569 s
   xcheck                   PASS         3 s  XCHECK PASS
   floorplan kvg_part       PASS        12 s  utilization 45.83 % within 2.0 points of 44.0 %
   floorplan kvg_top        FAIL        13 s  channel u_part0 to u_part1 is 11.664 um, at most 12.0; channel u_part1 to u_part2 is 11.664 um, at most 12.0; channel u_part2 to u_part3 is 11.664 um, at most 12.0; 4 hardened blocks, 4 expected
   23 items, 11 failed, 0 not run

What it showed
~~~~~~~~~~~~~~

- Every level reached GDS and every item ran. The partition's stages repeated
  the earlier build, and its sign-off is OPEN with the same three misses.
- The top routed every net, the translation SRAMs' included, and its sign-off
  gave 19 passed checks (top sign-off record). The record check failed only on
  a stale pending row, which is now removed.
- Both netlist checks of each level passed. Flat timing and the clock reports
  fail as the unrepaired top must (flat timing record). The flat clock report
  shows why the eastern partitions fail most: at SS the registers at
  ``u_part0``'s pins arrive from 864.3 to 982.6 ps and those at ``u_part3``'s
  from 1,020.2 to 1,138.6 ps, about 156 ps later. The tree stage, on
  placement parasitics, had put the mean of ``u_part3``'s boundary registers
  at 936.9 ps and that of ``u_part0``'s at 994.0 ps. The four copies are the
  same inside, so the extracted top delivers the clock to ``u_part3``'s pin
  far later than the estimate did.
- The scan shift passed through all 20 chains of the routed top (569 s) and
  all 4 of the partition, and the SLVT share, the four-state run and the
  partition's floorplan check passed.
- ``floorplan kvg_top`` failed on the macro grid rule only: commit ac14f16
  put the translation SRAMs on their pins' tracks and still held them to the
  placement grid. Commit e6a118e holds each to its own grid. That check, run
  afterwards on this run's final database, gave ``FLOORPLAN CHECK PASS``
  (block table at 2.816, 109.350 um on the M5 track grid, slot-state macro at
  173.718, 109.344 um on the M4 track grid).

Views
~~~~~

After the run, ``make views THREADS=8`` in the same clone (01:29 to 01:36 UTC)
wrote the hand-off views of both levels to ``build/views/`` from sign-off's
layout and parasitics: GDS, LEF, netlist, one Liberty view and one SPEF per
corner, and the SDC of each mode. The partition's read back with ``VIEWS
CHECK PASS`` at SS, TT and FF in ``func`` and at SS in ``shift``. The top's
failed the same four read-backs on one item each::

   FAIL  4278 drivers without parasitics
   VIEWS CHECK FAIL for kvg_top at ss, func mode: 1 failures

A listing of them (``report_parasitic_annotation -report_unannotated`` in
the same read-back at SS) gives 4,196 partition pins and the 4 ``out*_ready``
inputs, which are the array stream nets with no wire (top sign-off record),
then the outputs of the 60 spare gates, 16 read bits of the slot-state macro
(``rd_out[12]`` to ``rd_out[27]``) and 2 cells in ``u_fill``, whose nets were
not traced further. The top's
Liberty views rest on a layout with unrepaired timing (worst setup -374.0 ps,
hold -167.3 ps at SS in the read-back), so they describe this pass only.

First end-to-end run (commit 86fe489)
-------------------------------------

``make signoff THREADS=8`` ran once from a clean clone of commit 86fe489, with
an empty build folder and an empty home folder, on 8 cores, from 16:35 to
18:02 UTC (87 minutes). It rebuilt the partition to GDS and its views, ran the
top's flow, ran ``signoff`` on each level with ``--record`` (which wrote
``runs/signoff.csv``; that file is generated, by this run), and then every own
check. Its summary, as the script printed it (long figures cut at 200
characters):

.. code-block:: text

   make signoff, 2026-12-24 18:02 UTC, 87 min
   item                     verdict     time  figure
   flow kvg_part            PASS      2529 s  (see build/signoff/items/flow_kvg_part.log)
   abstract kvg_part        PASS        98 s  (see build/signoff/items/abstract_kvg_part.log)
   flow kvg_top             FAIL      1640 s  [ERROR DRT-0073] No access point for u_block_table.u_macro/rd_out[0] (fakeram7_2048x39).; [ERROR DRT-0073] No access poi
   signoff kvg_part         FAIL       612 s  SIGNOFF OPEN kvg_part (not signed off): 23 passed;  open: slack, clocks, electrical;  not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, 
   signoff kvg_top          FAIL       233 s  SIGNOFF FAIL kvg_top-base (not signed off): 6 passed;  failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, i
   netlist kvg_part flow    PASS        17 s  1660 ports connected as in the database (0 are not); 2136 pins of 8 block instances connected as in the database (0 are not)
   netlist kvg_part signoff PASS        14 s  1660 ports connected as in the database (0 are not); 2136 pins of 8 block instances connected as in the database (0 are not)
   netlist kvg_top flow     FAIL         0 s  missing build/kvg_top/final.odb; missing build/kvg_top/final.v; make[1]: *** [mk/signoff.mk:23: netlist-check] Error 1
   netlist kvg_top signoff  FAIL         0 s  missing build/kvg_top/final.odb; missing build/signoff/kvg_top/layout/final.v; make[1]: *** [mk/signoff.mk:23: netlist-c
   flat timing SS           FAIL         0 s  missing build/signoff/kvg_top/layout/final.v; missing build/signoff/kvg_top/parasitics/SS.spef; make[1]: *** [mk/own_che
   flat timing FF           FAIL         0 s  missing build/signoff/kvg_top/layout/final.v; missing build/signoff/kvg_top/parasitics/FF.spef; make[1]: *** [mk/own_che
   clock kvg_part SS        FAIL        19 s  insertion mean 311.1 ps; port registers: 2240, from 272.6 to 390.9 ps (skew 118.3 ps), worst 79.9 ps from the mean, 5 over the bar
   clock kvg_part FF        FAIL        18 s  insertion mean 179.2 ps; port registers: 2240, from 157.7 to 245.1 ps (skew 87.4 ps), worst 65.9 ps from the mean, 5 over the bar
   clock kvg_top SS         FAIL         1 s  missing build/signoff/kvg_top/layout/final.v; missing build/signoff/kvg_top/parasitics/SS.spef; make[1]: *** [mk/own_che
   clock kvg_top FF         FAIL         0 s  missing build/signoff/kvg_top/layout/final.v; missing build/signoff/kvg_top/parasitics/FF.spef; make[1]: *** [mk/own_che
   clock flat SS            FAIL         0 s  missing build/signoff/kvg_top/layout/final.v; missing build/signoff/kvg_top/parasitics/SS.spef; make[1]: *** [mk/own_che
   clock flat FF            FAIL         0 s  missing build/signoff/kvg_top/layout/final.v; missing build/signoff/kvg_top/parasitics/FF.spef; make[1]: *** [mk/own_che
   slvt share               FAIL         4 s  kvg_part: 34 of 20456 cells are SLVT, 0.17 % (limit 35.0 %)
   scan kvg_part            PASS        35 s  SCAN SIM PASS: kvg_part, 4 passed, 0 failed, 35 s
   scan kvg_top             FAIL         0 s  SCAN SIM FAIL: missing input /var/cache/kvg/clone_signoff/build/kvg_top/final.odb
   xcheck                   PASS         3 s  XCHECK PASS
   floorplan kvg_part       PASS         8 s  utilization 45.83 % within 2.0 points of 44.0 %
   floorplan kvg_top        FAIL         0 s  [ERROR ORD-0007] build/kvg_top/final.odb does not exist.; Error: check_floorplan.tcl, 20 ORD-0007; make[1]: *** [mk/sign
   23 items, 16 failed, 0 not run

What it showed
~~~~~~~~~~~~~~

- The partition's stages repeated the earlier build exactly: the routed
  database is byte-identical to that of the partition sign-off record, and
  sign-off gave the same figures. With the three misses on ``signoff/pending``
  its verdict is OPEN (``lock`` is not applicable in a clone outside the
  project's folder, since there is nothing beside it to compare).
- The top's flow stopped in detailed routing::

     [ERROR DRT-0073] No access point for u_block_table.u_macro/rd_out[0] (fakeram7_2048x39).
     [ERROR DRT-0073] No access point for u_slot_state.u_macro/rd_out[0] (fakeram7_64x28).

  Both translation SRAMs stand R90 along the strip, as the floorplan draws
  them, so their 24 nm square M4 pins face south. M4 runs east to west, so no
  M4 wire can enter such a pin from outside the macro, and a V4 via's M4
  enclosure does not fit inside it. ``pin_access`` with via-in-pin access on
  M4 and M5 failed the same way; with the 141 nets of the two macros made
  special it found access for every other pin. Its global route before that
  had 31,026 overflow, 24,814 of it on M6 (the fill bus layer, 51.6 % used)
  and 4,787 on M2.
- Without a routed top, every item that reads the top's final database or
  sign-off's top netlist and SPEF failed on its missing input, as each must:
  the top's sign-off judged only size, design, bench, coverage, mutants and
  goals (all passed), and flat timing, the top's and the flat clock reports,
  the top's scan shift and floorplan check, the top netlist checks and the
  SLVT share over the unit have no figure from this run.

The top's first-pass route now leaves the two SRAMs' nets unrouted (commit
67b66fb), so that sign-off can judge the rest of the top; the
floorplan must change before the top can route them.

Partition views
~~~~~~~~~~~~~~~

After the run, ``make views-kvg_part`` in the same clone wrote the partition's
hand-off views to ``build/views/kvg_part/`` (GDS, LEF, netlist, one Liberty
view and one SPEF per corner, and the SDC of each mode) and read them back:
``VIEWS CHECK PASS`` at SS, TT and FF in ``func`` and at SS in ``shift``. The
three SPEF files are the same size, since one set of extraction rules serves
every corner. The top's views wait for a routed top.
