Cell counts
===========

Counts after synthesis come from ``build/<level>/reports/synth_stat.txt`` of
the runs in the partition and top placement records (Yosys mapping to ASAP7 at
SS, window depth 16). Counts after repair add scan flops, clock gates, buffers
and, at the top, the 94 spare and tie cells. Taps and fill are not counted.

.. list-table::
   :header-rows: 1

   * - Level and unit
     - Estimate
     - After synthesis
     - After repair
   * - ``kvg_part``, each of four
     - 24,000
     - 14,712
     - 15,701
   * - skid buffer
     -
     - 5,254
     - 5,293
   * - read crossbar
     -
     - 3,588
     - 3,656
   * - fill path
     -
     - 2,613
     - 2,652
   * - request queue
     -
     - 2,428
     - 2,478
   * - scheduler
     -
     - 688
     - 706
   * - ``kvg_top`` without partitions
     - 16,000
     - 29,292
     - 36,862
   * - dedup window
     - 5,000
     - 10,312
     - 13,300
   * - slot manager
     -
     - 5,516
     - 6,102
   * - fill port
     -
     - 5,462
     - 5,656
   * - parking buffer
     -
     - 2,683
     - 2,860
   * - translation
     -
     - 2,519
     - 2,731
   * - intake
     - 2,000
     - 927
     - 1,018
   * - distributor
     -
     - 766
     - 819
   * - fetch port
     -
     - 660
     - 678
   * - configuration
     - 1,500
     - 340
     - 368
   * - unit
     - 112,000
     - 88,140
     - 99,666

The partitions come out at 61% of their estimate, mainly because the
crossbar and skid buffer need fewer cells than planned, and the top at 1.8
times its estimate, mainly in the dedup window. The window depth trial record
gives the count at other depths.
