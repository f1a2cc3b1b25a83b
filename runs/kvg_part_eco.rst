Partition repair on the routed database
=======================================

``flow/kvg_part.eco.tcl`` repairs the routed partition against its extracted
wires and routes the changed nets again. It is not in the flow that makes the
final database, since its detailed route ran away on its first try. This trial
ran it once more, by hand in a scratch folder, on the routed partition of the
clean ``make signoff`` run of commit ac14f16 (``7_route.odb``), at 7 threads.

What it did
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - timing before, with the wires extracted
     - setup -25.5 ps at SS, hold -5.7 ps at FF, the same as sign-off's
   * - ``repair_design``
     - 3 slew violations, 3 buffers
   * - ``repair_timing -setup``
     - 17 endpoints, 14 cells resized (12 of them to another Vt)
   * - ``repair_timing -hold``
     - 44 endpoints, 39 hold buffers
   * - legalization, unchanged cells locked
     - 53 cells moved, at most 18.6 um
   * - nets to route again
     - 105, with 42 cells added

The detailed route then reported violations far beyond what 105 nets can
make::

    Completing 20% with 0 violations.
    Completing 30% with 462986 violations.
    Completing 60% with 746723 violations.

with ``marker bloat 4x width`` warnings on M2 and M3 of nets that the repair
did not touch. At 70% of its first pass it held 16 GB and was stopped, since
the clean run's top route needed the memory.

Second try: every net routed again
----------------------------------

A copy of the script in a scratch folder then ran a complete global route
before the repair, so that every net had its guides, and destroyed the wires
of all 22,015 signal nets before the detailed route, on the same database at
7 threads. The repair made the same changes as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed partition (sign-off)
     - After the repair and the new route
   * - detailed route
     - 0 DRC markers
     - 0 DRC markers after 30 min 15 s (10,477 violations after the first
       pass, then 2,462, 62, 8, 5, 5, 0)
   * - setup at SS, extracted
     - -25.5 ps
     - -52.0 ps, ``u_fill`` into the write data of ``key_bank[0]``
   * - hold at FF, extracted
     - -5.7 ps
     - +1.7 ps
   * - SLVT share
     - 0.17 %
     - 0.18 %

The route is clean and hold is met, but routing every net again moved the
fill-to-bank write paths by 26.5 ps, so one repair before the route is not
enough. The flow still makes its final database from ``7_route.odb``.

Next step
---------

Make the repair stage route every net again from full guides, as the second
try did, and follow the route with a setup repair on the new extraction
(Vt swaps only, which keep each cell's outline and so need no new route), then make the final
database from it and sign the partition off again. Until then the
partition's slack, slew and clock misses stay on the pending list as sign-off
found them.
