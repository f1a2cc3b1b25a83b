Partition band fences
=====================

The first placement of ``kvg_part`` left the north band empty. The placer put
the fill input register and the write rotation (``u_fill``) in the west band
beside the ``fill_`` pins, while the crossbar and skid buffer went to the south
band as planned. To hold the plan, the flow fenced ``u_fill`` into the north
band and ``u_skid`` and ``u_crossbar`` into the south band (``dbRegion`` of type
INCLUSIVE over each band, one ``dbGroup`` each) ahead of global placement.

Global placement with timing-driven resizing diverged, in the flow and again in
two trials of the same step (INCLUSIVE and EXCLUSIVE regions, density 0.62)::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting
   in an invalid step length (Inf or NaN).

With the trial buffers of timing-driven placement dropped
(``-keep_resize_below_overflow 0``) placement finished, but only after a
fallback, and repair then failed::

   Divergence occured in 1 regions.
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   final | 0 | 1222 | 118 | 30 | 34 | +0.3% | -266.085 | -582.5 | -118818.6 | 917 | value_bank\[2\].u_sram.u_macro/wd_in[125]
   [ERROR DPL-0036] Detailed placement failed.

The fenced write rotation drives each lane to a key bank and a value bank at the
two ends of the partition, so its wires to the banks' ``wd_in`` pins grew, and
the placer's own trade was the better one. The legalizer then could not place
repair buffers and members together inside the fences.

The fences were taken out of the flow. The unfenced placement keeps the
crossbar and skid buffer in the south band, and the fill register sits in the
west band next to its pins, with the rotated lanes routed through the north
band to the pair channels.

.. list-table::
   :header-rows: 1

   * - Placement
     - Stage reached
     - WNS at SS (ps)
     - TNS (ps)
     - Cells
   * - band fences
     - repair, stopped by DPL-0036
     - -266.1
     - -118,818.6
     - 14,703 before repair
   * - no fences
     - detailed placement
     - +88.3
     - 0
     - 15,701

Both runs used the same netlist, constraints and 8 threads. Clocks are ideal in
both, and hold was not repaired. The routability of the west band with the fill
register in it has not been judged yet, because global routing was not run.
