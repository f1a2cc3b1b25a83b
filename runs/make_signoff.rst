make signoff, first end-to-end run
==================================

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
--------------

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
---------------

After the run, ``make views-kvg_part`` in the same clone wrote the partition's
hand-off views to ``build/views/kvg_part/`` (GDS, LEF, netlist, one Liberty
view and one SPEF per corner, and the SDC of each mode) and read them back:
``VIEWS CHECK PASS`` at SS, TT and FF in ``func`` and at SS in ``shift``. The
three SPEF files are the same size, since one set of extraction rules serves
every corner. The top's views wait for a routed top.
