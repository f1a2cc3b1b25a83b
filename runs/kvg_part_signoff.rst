Partition sign-off
==================

This record covers the first complete sign-off of the routed ``kvg_part``:
``make part-final`` (8 threads) from an empty build folder, then ``make
part-views`` and ``make part-signoff`` (``signoff run signoff/kvg_part.toml -j
8``), on the flow of commit 48c6c29. The partition stages are unchanged up to
commit 86fe489, whose ``make signoff`` rebuilt them again (sign-off summary
record). Two builds, the second after a change of the platform script that the
partition's stages do not reach, gave a byte-identical clock-tree database, so the
stages repeat exactly at 8 threads.

Layout
------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 210.816 x 145.8 um
   * - placed cells, utilization (signoff's count, macros included)
     - 20,456, 47.25 %
   * - global route
     - 0 congested places, 5 congestion passes at most
   * - detailed route
     - 0 DRC markers after its last pass; the stage took 2,104 s
   * - wire length
     - 315,479 um (M2 84,712, M3 116,367, M4 85,717, M5 28,683), 241,850 vias
   * - stage times
     - synthesis 13 s, floorplan 16 s, scan 1 s, placement 99 s, repair 33 s, tree 122 s, route 2,104 s, final 18 s

The repair stage on the routed database (``make part-eco``) is not part of
this pass: its first run's incremental detailed route grew to 1.17 million
markers and then crashed, so the final stage reads the routed database
directly.

.. figure:: kvg_part_congestion.png

   Congestion of the global route.

.. figure:: kvg_part_routed.png

   The routed partition.

Verdict
-------

``SIGNOFF FAIL kvg_part (not signed off): 24 passed; failed: slack, clocks,
electrical, record``. The run took 618 s. The misses:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.025505 ns (at least 0), u_fill/_4174_/QN to key_bank[3].u_sram.u_macro/wd_in[25]; 9 of 7683 endpoints miss
         fail hold/func/FF: -0.005702 ns (at least 0), u_scheduler/_1214_/QN to u_fill/_4485_/SI; 6 of 7683 endpoints miss
         fail hold/shift/FF: -0.005702 ns (at least 0), the same 6 endpoints
   FAIL  clocks       7 of 10 items passed
         fail port_skew/func/SS/clk: 0.079869 ns (at most 0.04715), u_fill/_4166_/CLK at 0.3909, mean 0.3111; 5 of 2240 port registers over
         (TT 0.071955 ns and FF 0.065868 ns, the same register)
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 39 pins over; worst bank_pin_buffer_553/A 0.3667 ns (at most 0.32)
         (TT 25 pins, FF 61 pins, worst u_crossbar/_2781_/A1 0.3379 ns; shift the same)
         fail port_buffers: 35 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], fill_valid, out_ready and 30 more
   FAIL  record       runs/signoff.csv had no row for kvg_part (this run was not made with --record)

Passed with their figures: routing (0 opens, 0 shorts, nothing above M5),
drc (0 violations on 66 of 330 windows drawn by the run, 18,736 markers in the
10 rules that stock blocks break too, which signoff does not judge), lvs (0
opens and shorts, every port labelled; the kit has no device deck), equiv (1058
outputs, 3288 registers and 1112 macro inputs equal to the synthesised
netlist, with ``scan_en`` at 0), gatesim (24 runs), power (70.46 mW at TT on
the workload, 64.34 mW of it the banks, activity on 100 % of 71,021 pins), ir
(0.195 % on VDD and 0.222 % on VSS against 0.75 %, from the partition's own M5
pins as ideal supplies), clock slew (52.1 ps at TT against 60), coverage (100 %
of lines and branches), mutants (28 of 30 and 19 of 20; survivors 5, 20 and
109 as listed in the README), and the rest. Mean register latency is 311.1 ps
at SS, 226.4 ps at TT and 179.2 ps at FF.

Views
-----

``make part-views`` wrote the LEF, the SPEF and one timing view per corner, each
in a session of its own and without port drivers. The views' clock pin
latency (``max_clock_tree_path``) is 332.4 ps at SS, 266.5 ps at TT and 227.4
ps at FF; inside, the sessions read setup -22.2 ps at SS and hold -14.1 ps at
FF, -8.6 ps at SS and -5.9 ps at TT.

Not done
--------

No repair on the routed database, so the slack, port skew and slew misses
stand as the route left them; they are in ``signoff/pending``. The clock
gate's registers ``u_fill/_4166_`` and four others sit 80 ps after the port
register mean; the tree stage balances the SRAM branches but not single
late leaves.

Sign-off of the closure flow
----------------------------

The sixth run of the partition closure record (``make part-final`` and ``make
part-views`` at 4 threads) was signed off with ``signoff run
signoff/kvg_part.toml -j 4 --record``, which took 1,117 s. Its lines, with the
``lock`` line (not applicable, as there is nothing to compare here) left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  placement    4 of 4 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  crossings    2 of 2 items passed, 280 s
   PASS  parasitics   3 of 3 items passed, 327 s
   PASS  electrical   13 of 13 items passed, 327 s
   PASS  corners      11 of 11 items passed, 327 s
   PASS  slack        36 of 36 items passed, 328 s
   PASS  grid         7 of 7 items passed, 358 s
   PASS  rtl          6 of 6 items passed, 449 s
   PASS  macros       7 of 7 items passed, 520 s
   PASS  coverage     3 of 3 items passed, 620 s
   PASS  routing      6 of 6 items passed, 665 s
   PASS  clocks       10 of 10 items passed, 695 s
   PASS  exceptions   3 of 3 items passed, 695 s
   PASS  constrained  19 of 19 items passed, 696 s
   PASS  sdc          20 of 20 items passed, 698 s
   PASS  bench        15 of 15 items passed, 710 s
   PASS  power        3 of 3 items passed, 743 s
   PASS  ir           2 of 2 items passed, 891 s
   PASS  gatesim      24 of 24 items passed, 903 s
   PASS  drc          3 of 3 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 1114 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvg_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The items that the earlier runs failed:

.. code-block:: text

   slack       pass setup/func/SS: 0.014539 ns (at least 0), u_fill/write_address[1]_reg/QN to value_bank[2].u_sram.u_macro/wd_in[82]
   slack       pass hold/func/FF: 0.008737 ns (at least 0), fill_data[358] to u_fill/beat_data[358]_reg/D
   clocks      pass port_skew/func/SS/clk: 0.027123 ns (at most 0.04715), u_req_queue/entries[2][65]_reg/CLK at 0.2819, mean 0.309; 0 of 2240 port registers over
   clocks      pass slew/func/TT: 36.27 ps (at most 60), u_skid/skid_value[60]_reg/CLK; 0 of 3288 pins over
   electrical  pass slew/func/SS: 0 pins over; worst u_fill/beat_data[103]_reg/D 0.3001 ns (at most 0.32)
   electrical  pass port_buffers: 0 ports meet logic with no buffer or pad between
   routing     pass opens: 0 of 24105 signal nets open
   routing     pass rules: 0 violations
   lvs         pass shorts: 0 shorts
   lvs         pass opens: 0 of 24107 nets open
   drc         pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc         pass deck: ran 258 rules

A second ``signoff run signoff/kvg_part.toml -j 4`` on the same database,
without ``--record``, compared the figures with ``runs/signoff.csv`` and gave,
after 1,085 s:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kvg_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
