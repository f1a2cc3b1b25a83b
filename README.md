# Nudibranch-KVG

Nudibranch-KVG is the key-value gather unit of a sparse-attention inference
accelerator. It takes up to four token indices a cycle from the top-k scoring
engine, merges duplicates in a 16-entry window, translates each 16-token page
through a 2048-entry block table, asks the DMA for pages that are not resident,
and streams the selected FP8 key and value rows to four dot-product arrays at
up to two row pairs a cycle. It is built in ASAP7 at 1.06 GHz as one top level,
`kvg_top`, over four copies of a hardened gather partition, `kvg_part`, with 34
SRAM macros.

![Placed top level: the top region at the west end, then the four partitions and their channels](runs/kvg_top.png)

The specification is in `doc/` (start at `doc/index.rst`), and the port and
register contract in `doc/interface.rst`.

## Status

The design is **not signed off**. Both levels are synthesized at full size and
placed on the designed floorplan. The partition has a clock tree, and its first
global routes overflow (first route record). Routing, GDS and the complete
sign-off run are not done at either level. The RTL is not frozen.

Targets against measured results. Figures come from the runs recorded in
`runs/`, on the RTL of commit 1f8c8c8 and the flow of commit 4c40503. Slack is
at placement with ideal clocks and placement parasitics, and every SRAM timing
rests on typical-only views, so all slack figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func` mode at SS, 5% OCV, 28 ps uncertainty | 943 ps, placed WNS no worse than -47 ps | partition +88.3 ps, top -40.2 ps | partition and top placement records |
| Hold at FF, 8 ps uncertainty | 0 ps | -9.4 ps and -9.3 ps, not repaired yet (no clock tree) | same |
| Throughput of the workload | at least 1900 row pairs per 1000 cycles | 1999 | `signoff` bench, run `workload` |
| Latency, unloaded | 16 cycles | 15 cycles | `signoff` bench, run `latency` |
| SLVT share of cells | at most 35% | partition 0%, top 5.44%, unit 2.01% | placement records, `make vt-share` |
| Starting utilization of each partition | 44% | 44.01% | partition placement record |
| Channels between partitions | at most 12 um | 11.664 um | top placement record |
| Outline | strip of about 8:1 | 1,068.336 x 145.8 um, 7.33:1 | top placement record |
| Size | about 112,000 placed cells, 34 macros | 99,666 cells, 34 macros | cell counts record |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants` |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants` |
| Routing layers | partition M1 to M5, top M1 to M7 | set in the flow, not yet routed at the top | |
| Static IR drop | 0.75% partition, 2.25% top | not run | |
| Coverage of lines and branches | 90% | top 100% and 99.6%, partition passes | `signoff --only coverage` |
| Scan shift through every chain | all chains pass | partition 4 of 4 chains (822 flops each) | `make scan-sim-part` |

Closed: the RTL of both levels, the self-checking testbench and its reference
model, the two protocol models, the constraints of both modes, and the flow
through placement of both levels with spare cells for the two late changes.

Open: clock trees, routing, GDS and the complete sign-off of both levels; the
`make signoff` and `make views` targets; power and IR drop with the bump
sources; flat timing across the hierarchy; the ECO revisions.
The window depth is 16, not the depth that comes nearest 112,000 cells,
because the window loop misses the placed timing goal at 26 entries (window
depth trial record).

Surviving mutants, each listed with the reason no test at the pins can see it:

| Level | Mutant | Reason |
|---|---|---|
| top | 14, reset pipe `settle` | `idx_ready` and `fill_ready` rise two edges earlier, still within the interface's 8 edges |
| top | 29, window row use of lane 3 | only the split of a page's rows into row groups changes, which the interface leaves free |
| top | 99, slot manager `pointer_taken_q` | a miss can wait one cycle longer; the interface sets no miss latency |
| partition | 5, crossbar select constant | the out-of-range select is unknown in Yosys but Verilator ignores the extra bit, so no bench run can show it |
| partition | 20 and 109, `done_slot` | `done_slot` changes only while `done_valid` is low, where the interface does not fix it |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check of both levels), Yosys with its built-in `read_slang`,
OpenROAD, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make model` also needs
Debian's `rumur`, which it installs when it is missing.

## Use

The landing test is `make test` (run by `.ci/run`). It runs `signoff` on both
levels for the lock, the design description, the bench, coverage and mutants, the
project's own unit tests, the partition's flow through global placement with
its constraint and floorplan checks, and `signoff --early` at both levels.

| Command | What it does |
|---|---|
| `make test` | the landing test above |
| `make sim` | every bench run on the RTL with Verilator |
| `make xcheck` | the four-state Icarus run: no control output unknown after reset |
| `make model`, `make model-faults` | the protocol models, and the broken rules they must catch |
| `make test-part`, `make test-sram-models` | unit tests of the partition and of the SRAM models |
| `make part-place`, `make top-place` | the flow of each level through detailed placement |
| `make part-check`, `make top-check` | floorplan, pin, macro, chain and constraint checks of a placed level |
| `make scan-sim-part`, `make scan-sim-top` | scan shift through every chain of a placed level (`-final` for the routed one) |
| `make flat-timing`, `make clock-report`, `make vt-share` | flat timing of both levels in one timer, clock arrival at port registers, and the SLVT share |
| `make signoff` | both levels rebuilt to GDS, sign-off of each, then the project's own checks on the routed layout, with a PASS or FAIL line for every item |
| `make views` | the hand-off views of each level (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views/`, read back to check them |

Results go to `build/`, which you can make a link to a cache folder.
Each stage reruns when the content of its inputs changes. The flow runs at
`THREADS=8` by default; keep the same count to repeat a run exactly.
