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
