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

The design is **not signed off**. This pass took the partition to routed GDS
and its complete sign-off, and ran `make signoff` once end to end from a clean
clone. The top's first-pass layout is in progress: its routing stops at the
translation SRAMs' pins, which the floorplan's R90 placement leaves without
access (`make signoff` record). A first-pass route that leaves those 141 nets
out reached GDS with 4,140 DRC markers (top first-pass route record), and its
complete sign-off ran once: FAIL, 20 checks passed, with routing, DRC, LVS,
parasitics, slack, clocks, electrical, IR drop, levels and record failing (top
sign-off record).

**RTL freeze** is declared as of commit fc427b3, the last change to `rtl/`:
the back-end runs of this pass call for no further RTL change, and coverage
(`signoff --only coverage` at both levels) runs in the landing test.

Targets against measured results. Figures name the run record in `runs/` that
made them. Partition figures come from the partition sign-off record (flow of
commit 48c6c29, the same database as the `make signoff` run of commit
86fe489); top figures from the top clock tree record of that run. Every SRAM
timing rests on typical-only views, so slack figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func` mode at SS, 5% OCV, 28 ps uncertainty | 943 ps | partition -25.5 ps routed and extracted (9 endpoints); top -251.6 ps after its tree, placement parasitics, no repair | partition sign-off, top clock tree |
| Hold at FF, 8 ps uncertainty | 0 ps | partition -5.7 ps (6 endpoints); top -77.0 ps, not repaired | same |
| Port register skew, partition | 5% of the period | 79.9 ps at SS, 5 of 2,240 registers | partition sign-off |
| Throughput of the workload | at least 1900 row pairs per 1000 cycles | 1999 | `signoff` bench, run `workload` |
| Latency, unloaded | 16 cycles | 15 cycles | `signoff` bench, run `latency` |
| SLVT share of cells | at most 35% | partition 0.17% routed; top 5.33% placed | `make signoff` SLVT item, top first-pass route |
| Starting utilization of each partition | 44% | 45.83% on the routed partition's placement (signoff's count 47.25%) | `make signoff` floorplan item |
| Channels between partitions | at most 12 um | 11.664 um | top placement record |
| Outline | strip of about 8:1 | 1,068.336 x 145.8 um, 7.33:1; partition 210.816 x 145.8 um | top placement record |
| Size | about 112,000 placed cells, 34 macros | partition 20,456 placed, top 37,792 placed; unit 119,616 | partition sign-off, top first-pass route |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make signoff` top sign-off |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | partition sign-off |
| Routing layers | partition M1 to M5, top M1 to M7 | partition routed on M2 to M5, 0 DRC markers; top first pass 4,140 markers, 141 SRAM nets unrouted | partition sign-off, top first-pass route |
| Power on the workload | activity on 95% of pins | partition 70.46 mW at TT, 100% of pins annotated; top 317.07 mW with each partition at its own figure | partition and top sign-off |
| Static IR drop | 0.75% partition, 2.25% top | partition 0.22%; top 3.17% VDD and 4.84% VSS from the bump feed points, on the first-pass route | partition and top sign-off |
| Coverage of lines and branches | 90% | partition 100% and 100%; top 100% and 99.6% | `signoff` coverage |
| Scan shift through every chain | all chains pass | routed partition 4 of 4; top not routed | `make signoff` scan items |
| Four-state run | no control output unknown after reset | pass | `make signoff` xcheck item |

Closed: the RTL of both levels (frozen), the self-checking testbench and its
reference model, the two protocol models, the constraints of both modes, the
partition's flow to GDS with its views, `make signoff` (run once end to end) and
`make views` (run for the partition; the top's wait for a routed top).

Open, each with its figure in `signoff/pending` or above: the partition's
setup, hold, port skew and slew misses (no repair on the routed database yet,
since its first try crashed); the top's routing (SRAM pin access, and M6
overflow of 24,814 in its global route), its timing (the trunk sets about
940 ps of latency at SS, and the `fetch_ready` clock gate enables miss by
251.6 ps), its sign-off misses, IR drop with the bump sources, and flat
timing across the hierarchy on the final netlists (not run); the ECO revisions.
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
