Partition repair on the routed database (stopped)
=================================================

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

Next step
---------

The cause was not found in this trial. The session reads ``7_route.odb`` and
routes globally only the changed nets, so a likely one is that the router
meets the wires of the unchanged nets without their guides. The next try
runs a complete global route in the session before the repair, so that every
net has its guides, and, if the router still runs away, destroys every wire and
routes the whole partition again from those guides. Until then the partition's
slack, slew and clock misses stay on the pending list as sign-off found them.
