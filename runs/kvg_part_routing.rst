Partition routing and the macro row
===================================

These runs routed ``kvg_part`` with ``flow/route.tcl`` after its clock tree, 8
threads, and looked for the cause of the overflow in the first global route
record. Experiments ran in a scratch copy of the stages, 5 congestion passes
each unless stated, on the clock-tree database of that record. Timing at global
route uses global route parasitics and propagated clocks, and every SRAM figure
rests on the typical-only view, so slacks are estimates.

Cause
-----

The banks block M1 to M4 over their whole area, and M5 runs north to south, so
horizontal wiring exists only in the bands and inside one channel. A net with
pins in two columns of the macro row must climb to a band and come back. The
global router's patterns do not take such detours, so it routes straight
through the banks instead. Of the 6,752 congested places in the first route,
5,453 are horizontal places in the macro row, 5,402 of them of zero capacity.
Inside the banks they carry 360 nets, of which 207 are ``write_data`` bits, 110
are repair buffer nets and 32 are inside ``u_fill``. Most of the rest is
vertical, in the top 14 um of the west strip, where the nets that do climb meet
the fill inputs.

Placement put 2,013 cells of ``u_fill`` (the fill register and the write
rotation) into the west strip, beside the pin-less edge of ``key_bank[0]``, and
216 into the north band, where the architecture places them. The placer and the
resizer judge wires by their straight length, so a rotation output at (12, 70)
um driving pins at x = 31 and 129 um looks short. Repair buffers on the long
``write_data`` nets sit in the channels at the height of the pins, one channel
apart.

Experiments
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Timing
   * - none
     - 24,207
     - not timed
   * - M3 and M5 derated 0.05 instead of 0.25
     - 20,084
     - not timed
   * - CUGR in place of FastRoute
     - 35,534 (its own count)
     - not timed
   * - west strip cells moved to the north band
     - 16,452
     - -137.0 ps at placement
   * - hard blockages over the row, cells legalized out of it
     - 15,486
     - -404.6 ps at global route
   * - cells with nets into another column moved to a band
     - 22,420
     - -483.7 ps at global route
   * - hard blockages over the row during global placement
     - 2,387
     - +33.1 ps at placement
   * - soft blockages over the row during global placement
     - 4,721
     - +48.4 ps at placement
   * - soft blockages in placement, back end, 50 passes
     - 0
     - -154.8 ps at global route
   * - the same, with the channels blocked in the clock tree stage
     - 0
     - -134.0 ps at global route

Only the blockages during global placement remove the cause. They put all of
``u_fill`` in the north band and leave 22 nets crossing a bank. Hard blockages
over the row's tap cells fail ``check_placement`` (``DPL-0004 Placed in rows
check failed (3120)``), soft ones pass. With them, the back end routed globally
without overflow in 90 s. Its timing is then limited by the clock and by the
SRAM pin wires. Without channel blockages in the tree stage, the clock port's
wire ran around a bank (partition clock tree record). With them, the
worst path at global route is a hold chain on ``fill_data[359]`` whose second
buffer drives 48.5 fF at 397 ps of slew, and the wires from the bands down to
the bottom of the SRAM pin edges reach 46 fF. Detailed routing of that
database was stopped by the route stage's own gate::

   Error: route.tcl, 59 setup WNS -135.7 ps at global route is below -50.0 ps: detailed routing not started

The fix belongs to the placement stage, which is not part of the back end: soft
placement blockages over the free columns of the macro row before global
placement, the channels and the west strip. The back end then needs the bank
pin drivers in the channels again, at the pins' own column, so that each pin
wire stays inside its channel.

The run for sign-off
--------------------

The partition's own flow still places as before, so its global route
overflows. To let sign-off judge the rest of the layout once, the route stage
was run with ``ROUTE_ALLOW_OVERFLOW=1``: 5 congestion passes and no repair at
global route, then a capped detailed route.

.. code-block:: text

   [07:09:43] global route: 8149 congested places
   Total          2191960        618347           28.21%            20 / 11 / 22690

The first such run routed in detail for 71 minutes (6 passes, 93,783 markers
after the first and 16,802 after the last) and then stopped at the fill::

   [ERROR DPL-0050] No fillers found for RVTN.

The filler list named the LVT pair only, and the repaired netlist holds RVT and
SLVT cells too. The list now names the pair of each implant, which was tried on
the clock-tree database before the next run, and a run with overflow now stops
detailed routing after 3 passes, since the markers fell by only 18 % over the
last three.

.. figure:: kvg_part_congestion.png

   Congestion of the global route of the run for sign-off.

.. figure:: kvg_part_routed.png

   The partition after the run for sign-off, supply nets hidden.
