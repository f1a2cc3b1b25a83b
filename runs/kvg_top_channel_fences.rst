Top channel fences (stopped)
============================

The top's global route overflows mostly on M6 (19,899 of 31,047 in the route
of commit ac14f16), the only layer that runs east to west over the
partitions. On that placement the fill bus stage of ``u_part2`` did not sit in
the channel west of its partition: a count of the registers that feed each
partition's inputs, by 50 um of x, gave

.. code-block:: text

   u_part1 west edge 412.56: 566 registers, x 402.03 to 407.538
   u_part2 west edge 635.04: 119 registers, x 405.756 to 632.556; by 50 um: 400 10 600 109
   u_part3 west edge 857.52: 581 registers, x 847.746 to 853.956

so only 119 of the stage's registers drive ``u_part2`` directly, and the
others reach it through repeater chains, one more crossing of a partition on
M6 for each bit.

Trial
-----

A trial fenced every register that drives an input of partition p (with the
inverter after its QN) into the channel west of it, 1,180 cells in each
channel, as an INCLUSIVE region, before global placement. It ran outside the
make flow, in a scratch folder, on the floorplan of commit e6a118e.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without fences
     - With fences
   * - routability inflation in global placement
     - +2.87 %
     - +145.84 %, then divergence (GPL-0998), reverted to overflow 0.138
   * - setup at SS after global placement (ideal clocks, no repair)
     - -304.8 ps
     - -974.4 ps
   * - repair
     - 8.7 min
     - 507 buffers in 112 nets, then detailed placement had not ended after
       17 min, and the run was stopped

Outcome
-------

The fences are not in the flow. With every feed register held in a channel
of 11.664 um, the placer's congestion estimate in the channels drives its
inflation up until it diverges, and the legalizer does not finish. A next try
should fence the fill bus registers only (523 a stage), as a soft guide, or
give the channels more width. The M6 overflow stays listed on the pending
list under the top's route.
