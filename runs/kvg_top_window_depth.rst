Window depth trial
==================

The specification lets the dedup window hold 8 to 32 entries and asks for the
depth that brings the unit nearest 112,000 placed cells. At 16 entries the
unit places at 99,666 cells (four partitions of 15,701 and a top of 36,862, from
the partition and top placement records). This trial placed the top again at
26 entries, with the same flow at 4 threads in a scratch build, to see how far
the count and the timing move.

Slang stops at its default unroll limit above 16 entries
(``error: unroll limit of 4000 exhausted``), so the synthesis script now reads
the RTL with a higher limit. That change alone does not move the 16-entry
netlist.

.. list-table::
   :header-rows: 1

   * - Depth
     - Window cells
     - Top cells
     - Unit cells
     - Setup WNS at SS
     - Setup TNS
   * - 16
     - 13,300
     - 36,862
     - 99,666
     - -40.2 ps
     - -2,238.8 ps
   * - 26
     - 28,143
     - 52,222
     - 115,026
     - -85.0 ps
     - -45,301.1 ps

The window grows by about 1,500 placed cells an entry, because each entry adds
a row and a column to the age and same-page matrices and a comparator for each
lane. A depth near 24 would come nearest 112,000 cells. The worst paths at 16
entries already run from the intake register through the match-and-insert
loop, and at 26 entries the same loop misses by 85 ps, which is beyond the
placed goal of 47 ps. The depth therefore stays at 16 until the window's loop
is restructured, and the unit is 11% under the size estimate. Depths between
16 and 26 were not placed.
