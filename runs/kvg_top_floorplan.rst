Top floorplan: port band and channel stages
===========================================

The first full pass left two faults in the top's floorplan. Each array stream
port lay on its partition pin with no wire between, so sign-off found 4,200 nets
without parasitics and 4,865 ports with no buffer. The placer also chose where
the channel stages went. It left the distributor's far stages in the top region,
650 um from ``u_part3``, and the ``u_part2`` fill stage away from its channel,
so the fill bus jogged across M6 (19,899 of the 31,047 overflow).

Changes
-------

The die grows by a south port band of eight rows (2.16 um), and the partitions
stand on it (``port_band_rows`` in ``flow/kvg_top.cfg.tcl``). The die is
1,068.336 x 147.96 um, 158,071 um2 against the goal of 164,000 um2.

``flow/kvg_top.channels.tcl`` runs before global placement, after the scan flop
swap, and places these cells at fixed locations:

- For each partition pin of the ``fill_``, ``req_`` and ``rst_n`` groups, the
  cell that drives it, the flop behind that cell and the flop's hold
  multiplexer, in the channel west of the partition at the pin's height. The
  first partition's channel is the east strip of the top region. The pin
  drivers are sized up to INVx4, since each also drives the fill bus on to the
  next channel. Each fill stage's clock gate stands at the middle of its flops.
- A BUFx8 repeater in each channel that a net passes between the top region and
  a far stage, and on each ``done_`` and ``req_credit`` output of ``u_part1``
  to ``u_part3``, starting at the pin.
- A BUFx2 for every top port but ``clk`` (``buffer_ports``, and a buffer of its
  own for ``scan_en``, which ``buffer_ports`` skips under case analysis). The
  4,200 array stream buffers and the four ``out*_ready`` buffers stand in the
  band below their pins, alternating between its two lowest rows.

The scan stitcher now keeps those buffers on the scan ports, and the spare
flops take the buffered ``scan_en``.

Results
-------

Run of commit 4aa4a3a in the lead's build, at 8 threads on 4 cores, to
detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run of ac14f16
     - Port band and channel stages
   * - die
     - 1,068.336 x 145.8 um
     - 1,068.336 x 147.96 um
   * - starting utilization (partitions and macros over the core)
     - 83.89 %
     - 82.67 %
   * - cells placed in the channels and the band
     - none
     - 4,930 stage cells, 261 repeaters, 4,200 stream port buffers
   * - port buffers
     - none
     - 4,918 from ``buffer_ports``, one for ``scan_en``
   * - setup at SS after global placement
     - -304.8 ps
     - -271.3 ps
   * - setup at SS after placement repair
     - -55.7 ps
     - -12.8 ps (TNS -142.9 ps, ``u_intake`` into ``u_window``)
   * - hold at FF after placement repair
     - -9.4 ps
     - +5.0 ps
   * - cells
     - 38,409
     - 42,696

The timing repair left the fixed cells as they were (9,391 fixed cells, none
moved or resized).

A first run of this placement read -78.6 ps after repair. Its scan stitcher
then wired the last flop of each top chain straight to ``scan_out``, beside the
port buffer, and its run was stopped. The run above is the one after that fix.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` now holds the outline to the goal in the
level's limits, the band to the M2 and M4 track grids, every partition to the
band, every port to a buffer of its own, every stream buffer to the band and
every stage pin's driver to a fixed cell in the partition's west channel. On
this placement it passes. On the placed top of the clean run of ac14f16 it
fails nine items::

    FAIL  u_part0 stands on the 8-row port band (0.000 to 145.800 um)
    FAIL  every signal port has one buffer of its own (4923 do not)
    FAIL  591 stage pins of u_part0 are driven from fixed cells in its west channel (591 are not)
    FLOORPLAN CHECK FAIL (9)
