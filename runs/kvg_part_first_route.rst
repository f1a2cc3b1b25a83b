First global route of the partition
===================================

This record covers the first global route of ``kvg_part`` after its clock
tree (``flow/cts.tcl``, then the global-route part of ``flow/route.tcl``, 8
threads), on the placed partition of the partition placement record. Detailed
routing was not started, because global routing did not converge.

The router's report after 5 congestion passes on the same database, run again
with ``-congestion_iterations 5 -allow_congestion``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              522901        182511           34.90%            11 /  0 / 15573
   M3              665294        226783           34.09%             2 /  8 / 2495
   M4              516854        118976           23.02%             6 /  0 / 5480
   M5              486885         52154           10.71%             0 /  4 / 659
   Total          2191934        580424           26.48%            19 / 12 / 24207
   [WARNING GRT-0115] Global routing finished with congestion.

Demand is a quarter of the resource over the whole partition, so the overflow
is local. Most of it is horizontal, in places of zero capacity inside the
banks, where nets between two channels of the macro row take the straight way
through a bank. The clock tree itself met its bar at the port registers (own
clock report, 40.3 ps from the mean at SS against 47.2 ps).

Fifty congestion passes did not remove the overflow. The run was stopped after
25 minutes, when the router began to drop the clock nets' non-default rules
one at a time and start its passes again. The cause and the experiments that
followed are in the partition routing record.
