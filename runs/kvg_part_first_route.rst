First global route of the partition
===================================

This record covers the first global route of ``kvg_part`` after its clock
tree (``flow/cts.tcl``, then the global-route part of ``flow/route.tcl``, 8
threads), on the placed partition of the partition placement record. Detailed
routing was not started, because global routing ended with overflow.

The router's final report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              522901        182511           34.90%            11 /  0 / 15573
   M3              665294        226783           34.09%             2 /  8 / 2495
   M4              516854        118976           23.02%             6 /  0 / 5480
   M5              486885         52154           10.71%             0 /  4 / 659
   Total          2191934        580424           26.48%            19 / 12 / 24207
   [WARNING GRT-0115] Global routing finished with congestion.

The congestion map is ``kvg_part_congestion.png``. Demand is a quarter of the
resource over the whole partition, so the overflow is local: most of it is on
M2 and M4, the horizontal layers, where the fill bus enters from the west edge
and where the read crossbar and skid buffer meet the 1,048 output pins in the
south band, and around the SRAM pin edges on M4. M5 is barely used. The
clock tree itself met its bar at the port registers (own clock report, 40.3 ps
from the mean at SS against 47.2 ps).

Work on the cause (placement density in the bands, keep-outs at the SRAM pin
edges, and use of M5 for the vertical runs of the crossbar) was in progress
when this record was written, and later global routes of the same kind had not
converged either. No routed database, GDS or complete sign-off run of the
partition exists yet.
