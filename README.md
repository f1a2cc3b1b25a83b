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

The design is **not signed off**. This pass took both levels to routed GDS and
ran their complete sign-off, and `make signoff` ran end to end from a clean
clone of commit ac14f16 in 208 minutes (`make signoff` record). The partition is
routed clean and its sign-off is OPEN: its slack, port skew and slew misses
are listed. The top is a first-pass route, with global overflow allowed and
detailed routing capped after its first optimization pass. Every net is routed
(the block table's abstract carries its pins on M5, see the Integration notes),
5,094 DRC markers remain, and no timing repair has run after its clock tree.
Its sign-off is FAIL, 19 checks passed, with routing, IR drop, DRC, LVS,
parasitics, slack, clocks, electrical and levels open and listed (top sign-off
record). Flat timing of the final netlists fails by 358.9 ps of setup at SS and
218.6 ps of hold at FF (flat timing record).

**RTL freeze** is declared as of commit fc427b3, the last change to `rtl/`:
the back-end runs of this pass call for no further RTL change, and coverage
(`signoff --only coverage` at both levels) runs in the landing test.

Targets against measured results. Figures name the run record in `runs/` that
made them. All come from the clean `make signoff` run of commit ac14f16, in
which the partition's database is the same as in the partition sign-off
record. Every SRAM timing rests on typical-only views, so slack figures are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func` mode at SS, 5% OCV, 28 ps uncertainty | 943 ps | partition -25.5 ps (9 endpoints); top -374.0 ps, first-pass route, no repair after the tree; flat -358.9 ps | partition and top sign-off, flat timing |
| Hold at FF, 8 ps uncertainty | 0 ps | partition -5.7 ps (6 endpoints); top -229.8 ps, not repaired; flat -218.6 ps | same |
| Port register skew | 5% of the period | partition 79.9 ps at SS, 5 of 2,240 registers; top 65.0 ps, 179 of 1,093 | partition and top sign-off |
| Throughput of the workload | at least 1900 row pairs per 1000 cycles | 1999 | `signoff` bench, run `workload` |
| Latency, unloaded | 16 cycles | 15 cycles | `signoff` bench, run `latency` |
| SLVT share of cells | at most 35% | partition 0.17%, top 4.43%, unit 1.53%, routed | `make signoff` SLVT item |
| Starting utilization of each partition | 44% | 45.83% on the routed partition's placement (signoff's count 47.25%) | `make signoff` floorplan item |
| Channels between partitions | at most 12 um | 11.664 um | top placement record |
| Outline | strip of about 8:1 | 1,068.336 x 145.8 um, 7.33:1; partition 210.816 x 145.8 um | top placement record |
| Size | about 112,000 placed cells, 34 macros | partition 20,456, top 38,409, unit 120,233 (SLVT item's count) | `make signoff` SLVT item |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `make signoff` top sign-off |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | partition sign-off |
| Routing layers | partition M1 to M5, top M1 to M7 | partition routed on M2 to M5, 0 DRC markers; top first pass on M2 to M7, every net routed, 5,094 markers | partition sign-off, top route |
| Power on the workload | activity on 95% of pins | partition 70.46 mW at TT, 100% of pins annotated; top 317.12 mW with each partition at its own figure | partition and top sign-off |
| Static IR drop | 0.75% partition, 2.25% top | partition 0.22%; top 3.17% VDD and 4.94% VSS from the bump feed points, on the first-pass route | partition and top sign-off |
| Coverage of lines and branches | 90% | partition 100% and 100%; top 100% and 99.6% | `signoff` coverage |
| Scan shift through every chain | all chains pass | routed partition 4 of 4; top not routed | `make signoff` scan items |
| Four-state run | no control output unknown after reset | pass | `make signoff` xcheck item |
| Flat timing across the hierarchy | reported | setup -358.9 ps at SS, hold -218.6 ps at FF, no repair at the top | flat timing |

Closed: the RTL of both levels (frozen), the self-checking testbench and its
reference model, the two protocol models, the constraints of both modes, the
partition's flow to GDS with its views, the top's flow to a first-pass GDS,
`make signoff` (run end to end) and `make views` (both levels written; the
partition's read back clean, the top's read-back fails on 4,278 drivers without
parasitics, `make signoff` record).

Open, each with its figure in `signoff/pending`: the partition's setup, hold,
port skew and slew misses (a repair on the routed database that routes every net
again came out clean with hold met but setup at -52.0 ps, and is not yet in the
flow, partition repair record); the top's routing (M6 overflow of
19,899 from the fill bus, and a detailed route capped at its first pass), its
timing (no repair after the tree, and the partitions' registers clocked up to
about 156 ps later in the east than in the west at SS, `make signoff` flat clock items), IR drop
with the bump sources, and the ECO revisions. The window depth is 16, not the
depth that comes nearest 112,000 cells, because the window loop misses the
placed timing goal at 26 entries (window depth trial record).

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
