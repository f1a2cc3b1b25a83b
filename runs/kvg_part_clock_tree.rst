Partition clock tree
====================

These runs built the clock tree of ``kvg_part`` with ``flow/cts.tcl`` (``make
part-cts``, 8 threads) and decided how the eight SRAM clock pins join it. Slack
is at SS and FF with placement parasitics and propagated clocks, and every SRAM
figure rests on the typical-only ``fakeram_256x128`` view with its 10 % derate,
so all figures are estimates.

The tree builder splits ``clk`` into a tree for the registers (670 ungated
flops, mostly the request queue and scheduler in the south band), a small tree
for the three clock gates, and one subtree below each gate (1,048 skid flops,
1,048 output flops and 522 fill flops). It pads the ungated branch with a chain
of delay buffers to meet the gated ones, so the register latency is about 350
ps at SS and 197 ps at FF.

SRAM clock pins
---------------

Left on the clock net, the SRAMs would get a macro tree of their own, skewed
against their registers. The first run took the SRAM pins off the net before
the tree and hung each SRAM on the nearest leaf of the register tree
afterwards. The nearest leaves are in the west, because the ungated flops are,
so the eastern SRAMs hung on one net up to 203 um long::

   worst_clock_slew_ps 325.2 at clkbuf_sram_7/A
   before repair: setup WNS 46.8 ps at SS, hold WNS -100.4 ps at FF
   [INFO RSZ-0032] Inserted 3165 hold buffers.

With a flop standing in at each SRAM clock pin during tree building, the
builder brought leaves to the pins, but the SRAMs still arrived 40 to 67 ps
after the registers. Hold at the SRAM data pins (55 ps with the derate) then
ran the resizer out of buffers::

   [INFO RSZ-0032] Inserted 4210 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Paths into the SRAMs had the most setup slack in the partition (worst 238 ps,
with the SRAM late), and the read paths out of them 316 ps. So each group of
four SRAMs now gets a branch of its own: repeaters every 60 um along the north
band to a trunk buffer, and a buffer above each SRAM clock pin. The branch is
tried at every net on its stand-ins' clock paths and kept where it leads the
register mean by nearest 50 ps, and the stage stops if an SRAM lands more than
40 ps from the mean. On the placement of the partition placement record the key
banks lead by 29 ps and the value banks by 12 ps. The value banks sit furthest
from the tree's root, and no tap brings them earlier. In the first official
tree, where the SRAMs led by 73 to 98 ps, no SRAM data pin needed a hold buffer
(worst hold slack +50 ps before repair). That was not measured again for the
smaller lead of the current tree.

Blockages over the channels
---------------------------

The first global route showed that any wire between two channels of the macro
row has to climb to a band, since the banks block M1 to M4 and M5 runs north
to south (partition routing record). The tree builder had put its root and
delay buffers in the channels, so the clock port's own wire was routed around
a bank: at global route its slew reached 316 ps and the register latency grew
by 136 ps. The stage now blocks the channels between the banks before the
tree, so every tree, repair and hold buffer of the back end is legalized into a
band. The west strip stays open, because its cells serve the side pins. A
blockage over the west strip as well pushed the fill inputs' hold buffers into
the north-west corner, which then overflowed at global route (7,950 after 5
passes, against 3,521 without it).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First official tree
     - Current tree
   * - SRAM clock against the register mean at SS
     - 73 to 98 ps early
     - 12 to 30 ps early
   * - register latency, SS and FF
     - 340 ps, 196 ps
     - 353 ps, 197 ps
   * - setup WNS at SS after repair
     - +38.5 ps
     - +13.9 ps
   * - hold WNS at FF after repair (10 ps margin)
     - +8.9 ps
     - +8.5 ps
   * - hold buffers
     - 3,307
     - 4,253
   * - cells, utilization
     - 19,229, 46.27 %
     - 20,169, 46.50 %
   * - worst slew at a register clock pin, SS
     - not measured
     - 108.8 ps (``u_fill/_4170_/CLK``)
   * - stage time
     - 65 s
     - 148 s

Most hold buffers are on the input pins. The ``fill_`` and ``req_`` inputs have
a minimum delay of 0 ps against the register mean, and with 5 % OCV on about
350 ps of latency their capture flops miss hold by up to 72 ps at SS. Clocking
those flops early is not open to the flow, because sign-off holds every port
register within 47 ps of the mean. The resizer's buffer limit is raised to 40 %
of the cells for that reason. Scan chains add about 450 endpoints, where a chain
crosses from one leaf to another.

Not done: the slew at ``u_fill/_4170_/CLK`` is over the sign-off limit of 60 ps
if it holds at the typical corner, and the tree was not rebuilt for it. The
clock port wire (169 ps of slew at the root buffer) is still driven by the
port's model driver alone.
