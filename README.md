# Nudibranch-KVG

Nudibranch-KVG is the key-value gather unit of a sparse-attention inference
accelerator. It takes up to four token indices a cycle from the top-k scoring
engine, merges duplicates in a 16-entry window, translates each 16-token page
through a 2048-entry block table, asks the DMA for pages that are not resident,
and streams the selected FP8 key and value rows to four dot-product arrays at
up to two row pairs a cycle. It is built in ASAP7 at 1.06 GHz as one top level,
`kvg_top`, over four copies of a hardened gather partition, `kvg_part`, with 34
SRAM macros.

![Routed top level: the top region at the west end, then the four partitions, over the south port band (fifth run, after its repair)](runs/kvg_top_routed.png)

The specification is in `doc/` (start at `doc/index.rst`), and the port and
register contract in `doc/interface.rst`.

## Status

The design is **not signed off** as a whole, and release 1.0 is not declared:
the top and its ECO revisions stay open on the misses listed below, and no
clean `make signoff` run of a release commit has been made (its chain of
stages, from the partition through both ECO revisions and their sign-offs,
takes about seven hours at 8 threads by the stage times in the run records).
Built again from the committed files on a new machine, the partition repeats
its signed-off run (SIGNOFF PASS, 29 passed). The top's repair stage now
writes back the rule entries of the clock nets that its route leaves in
place (commit b6a2d57), and `make top-final` gives a final top. Its sign-off
(`make signoff-kvg_top`, top closure record) passes 26 checks, DRC, LVS,
routing, IR drop, the bench group and the gate-level run among them, with
setup +6.0 ps at SS and no clock slew miss. Open: hold -18.0 ps at FF in both
modes (9 endpoints, the fill port's inputs such as `fill_data[482]`), slew at
every corner and in both modes (540 pins at SS, worst 584.9 ps, the fill bus
spans over the partitions) and port register skew 51.2 ps at SS, 49.5 ps at
TT, 49.3 ps at FF against 47.2 ps. `eco1` built on it and signed off
(`make eco-signoff-eco1`) is open on the same items (hold -19.4 ps, 544 slew
pins, port skew 53.0 ps), and passes the rest, the bench and gate-level runs
with its own tests on its final netlist included (24 of 24). `eco2` is built on
that `eco1` (212 cells added or moved, goal 200). Its sign-off had reported
up to routing when this record closed: the gate-level run with its own tests
passes (24 of 24), and setup misses by 354.9 ps at SS on the eviction's
acknowledge path, besides the base's items (ECO record). The items
below the first bullet that name the fifth run are that earlier machine's.

- Top: the fifth run (flow of commit a8cacf1 up to the detailed route, RTL with
  the intake's head register) builds the top on the partition's passing views
  to a detailed route with 0 DRC markers, after a global route with no
  overflow. The repair stage on the routed database keeps every net's guides,
  takes the clock nets off their rule while the router runs, gets past a pin
  without access by routing its net again, and swaps the worst paths of up to
  200 endpoints to SLVT, registers and clock gates included. Its sign-off
  (repair stage of commit db81b86; every check but the bench group, and the
  bench group in a run of its own on the same database) passes routing, LVS
  and DRC (on the command's draw of 321 of 1,605 windows), IR drop (2.09 %,
  limit 2.5 %), the bench, coverage, mutants, the gate-level run of the final
  netlist, size, structure, equivalence, `rtl`, crossings, placement, grid,
  power, macros, parasitics, corners, levels and the timing constraint checks.
  Open: setup -12.9 ps at SS (3 endpoints, the distributor's far stage over
  the channel spans), hold -9.3 ps at FF (4 endpoints: fill port inputs and
  `out3_ready` into `u_part3`), slew 542 pins at SS (the fill bus spans over
  the partitions), port register skew 58.3 ps against 47.2 ps (the fill
  port's registers) and clock slew 83.9 ps at TT on two pins.
- Sixth run (`TOP_SPAN_RULE=1`, not the default): the nets across a partition
  on a rule of double M6 spacing, to cut the spans' coupling. Its global route
  ends with no overflow, but its detailed route ran five times slower than
  the fifth's and was stopped in its first pass, so its effect on slew is not
  known (top closure record).
- Partition: **SIGNOFF PASS** on the sixth closure run, built by the flow
  from committed files in 63 minutes at 4 threads: setup +14.5 ps at SS,
  hold +8.7 ps at FF, port register skew 27.1 ps, no slew miss and every port
  buffered, with the repair on the routed database as a stage (partition
  closure record). Its timing views are written one corner per session.
- ECO revisions: `eco1` (pending-fill flag) and `eco2` (eviction stall) are
  specified, patched and tested on RTL: all 13 and 21 bench runs pass, and
  every seeded fault in the new logic is caught (9 of 9, and 27 of 27 for the
  patch of `eco2` at the head of `main`). `eco1` is built by make on the
  base's final database (22 cells added, 0 moved, 1 spare used) and its
  sign-off with every check is open only on the base's own misses (setup -12.9
  ps, hold -8.8 ps, 542 slew pins, port register skew 58.6 ps, clock slew 83.9
  ps); routing, LVS, DRC, `frozen`, equivalence with the patched RTL, the
  bench group and the gate-level run pass, and its goal of at most 200 cells
  added or moved is met. After its route, an ECO timing stage swaps the
  combinational cells of every path under the setup margin to SLVT on the
  routed database (61 cells for `eco1`). Those sign-offs ran the base's
  twelve bench runs only, so their bench, coverage, mutant and gate-level
  results never reached the ECO logic. The bench now takes a comma-separated
  list of tests in one run, and each revision's design file puts its own tests
  beside the base runs within the command's twelve runs (`eco1`:
  `fill_errors,pending`; `eco2`: each of its eight tests after a base run).
  With them, the bench, coverage and mutant checks of both revisions pass on
  RTL (lines 100 %, branches 99.6 %, mutants 28 of 30 and 19 of 20; function
  sign-off of the revisions, `--only design,bench,coverage,mutants`, at commit 686f642). The gate-level run with these
  tests passes on both revisions' final netlists (24 of 24 each, sign-offs of
  the rebuild; `eco2`'s sign-off had not ended). `eco2` is not
  done. Its first build
  computed the acknowledge in one cycle from the read-back select through the
  slot manager's field mux into the fetch port (setup -1,577 ps at SS). Four
  later forms of its RTL patch each pass their bench runs (21 of 21) and
  mutants (27 or 28 of them, all caught), and each netlist patch is proven.
  The first of them (commit f81f7c7) was proven at 221 cells and not built.
  The second (commit fa0d471) was built and signed off with every check: 26
  passed, setup -459.3 ps at SS on the allocation's path through the
  acknowledge, and 203 cells added or moved against the goal of 200. The third
  (commit 43d8c44) was built and partly signed off: setup -556.1 ps at SS on
  the fetch port's full flag through the packet logic and the acknowledge into
  the allocation, 219 cells. The fourth, at the head of `main`, takes the
  acknowledge's waits from registers only. It is built and partly signed off:
  setup -286.9 ps at SS, from the fill port's eviction register through the
  acknowledge into the fetch port, then the release's clear of a slot's ready
  bit, and the ECO adds 213 cells. Every build so far
  adds more than 200 cells, of which the slew repair's buffers on the patch's
  nets are 21 to 43 (ECO record).
- Hand-off views: the base views of both levels (GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF per corner, SDC of each mode) are written from their
  final databases and sign-off extractions and read back, 4 of 4 at each
  level. The views of `eco2`, the revision handed off, are written from its first
  build and read back the same way, 4 of 4, with its timing misses as they
  stood; they were not written again from its later builds.
  `doc/integration.rst` gives the outline, the pin map by edge and the port
  timing at each corner, generated from the base views, with the clock
  insertion delay and IR drop of the top's sign-off run.
- Builds on record: the base top from the repair stage of commit db81b86;
  `eco1` from the ECO stage of commit 3e22f21 and the ECO timing stage of
  commit 3b05750, and built again with the ECO stage of commit 8300975 to a
  byte-identical database; `eco2` from the ECO stage of commit 8300975, with
  the RTL patch of each form named above.

**RTL freeze** was declared at commit fc427b3. One change was made after it,
at the cause that the top closure record names for the window loop: the intake
holds the head of its queue in a register of its own (commit 6bcb6ff), proven
equal at its ports, cycle by cycle, to the frozen intake
(`make top_units_intake_equiv`, window loop record). The ECO revisions change
the RTL only through the patches in `eco/`.

Targets against measured results. Every SRAM timing rests on typical-only
views, so slack figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func` mode at SS, 5% OCV, 28 ps uncertainty | 943 ps | partition +14.5 ps; top -12.9 ps on its fifth run after the repair stage of commit db81b86 (3 endpoints, the distributor's far stage into itself) | partition closure, top closure |
| Hold at FF, 8 ps uncertainty | 0 ps | partition +8.7 ps; top -9.3 ps (4 endpoints, fill port inputs and `out3_ready` into `u_part3`), fifth run after repair | partition closure, top closure |
| Port register skew | 5% of the period (47.2 ps) | partition 27.1 ps; top 58.3 ps at SS (the fill port's registers), fifth run after repair | partition closure, top closure |
| Clock slew | 60 ps at TT | partition 36.3 ps; top 83.9 ps on two pins, fifth run after repair | partition closure, top closure |
| Throughput of the workload | at least 1900 row pairs per 1000 cycles | 1999 | `signoff` bench, run `workload` |
| Latency, unloaded | 16 cycles | 16 cycles, first beat valid after edge 15 (the bench's figure) and transferred at edge 16 | `signoff` bench, run `latency` |
| SLVT share of cells | at most 35% | partition 0.19% on its final database; top 7.85% after the repair stage of commit db81b86, unit 2.80%; eco1 7.98% (unit 2.84%), eco2's first build 13.48% (unit 4.73%) after their timing stages (`make vt-share`) | partition closure, top closure, ECO record |
| Starting utilization of each partition | 44% | 45.83% (the partition's floorplan did not change in this pass) | partition sign-off record |
| Channels between partitions | at most 12 um | 11.664 um | floorplan check |
| Outline | strip of about 8:1; at most 164,000 um2 top, 32,000 um2 partition | 1,068.336 x 147.96 um, 7.2:1, 158,071 um2; partition 210.816 x 145.8 um, 30,737 um2 | top floorplan record |
| Size | about 112,000 placed cells, 34 macros | partition 22,483 placed (sign-off's count); top 46,479 placed on its fifth run after repair (the repair stage's report), with the tree, hold buffers and port buffers; unit 135,889 (the SLVT check's count on the fifth run before repair), 21% over the estimate, with the window at 16 entries | partition closure, top closure |
| Mutants caught, top and partition | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 at each level | top and partition sign-off |
| Mutants caught, ECO logic | every seeded fault | eco1 9 of 9, eco2 27 of 27 (the fourth form of its patch) | `eco/mutants.sh` |
| Routing layers | partition M1 to M5, top M1 to M7 | partition routed with 0 markers; top routed on M2 to M7, and sign-off's routing, LVS and DRC pass on the fifth run after the repair of commit db81b86 | partition closure, top closure |
| Power on the workload | activity on 95% of pins | partition 70.52 mW at TT; top 321.6 mW with each partition at its own run's figure (fifth run after repair) | partition closure, top closure |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.39%; top 2.09% (14.6 mV) on its fifth run after the repair of commit db81b86 | partition closure, top closure |
| Coverage of lines and branches | 90% | partition 100% and 100%; top 100% and 99.6% | `signoff` coverage |
| Scan shift through every chain | all chains pass | top 20 of 20 on the fifth run after the repair of commit db81b86 (569 s); partition 4 of 4 on the routed layout of commit ac14f16; eco1 20 of 20 (624 s) and eco2's first build 20 of 20 (685 s) on their final databases | top closure, `make signoff` scan items, ECO record |
| Four-state run | no control output unknown after reset | pass | `make xcheck` |
| Flat timing across the hierarchy | met | setup -12.9 ps at SS and hold -24.5 ps at FF on the top's fifth run after the repair of commit db81b86; eco1 the same; eco2's first build setup -1,577.4 ps at SS (its acknowledge path), hold -24.1 ps at FF, not run on its later builds | top closure, ECO record |

The window depth stays at 16 entries. The unit's measured size is above the
requirements' estimate of about 112,000 cells because the top is about twice
its estimate (mostly the window) and the partition about 90% over it, as the
corrected sizes in the architecture say. Nothing is padded or cut to meet it.

Open, each with its figure in `signoff/pending`: the top's setup (the
distributor's far stage over the channel repeater spans, and a fill port
input), hold (the fill port's inputs and the far partition's `out_ready`
input, whose clock pin the trunk reaches about 100 ps before the input's
reference register at FF), slew on the fill bus spans over the partitions,
port register skew and clock slew, each also in the ECO revisions; flat
timing (setup -12.9 ps at SS, hold -24.5 ps at FF); `eco2`'s own setup miss (-459.3 ps at SS on its last full sign-off, the second form of its patch) and its cell count over the goal, and release 1.0.
The ECO timing stage's extraction repeats the one of the base's repair stage
(`flow/route_repair.tcl`) in a file of its own, since a change to the
repair's script would run the base's repair again.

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
project's own unit tests, every bench run of both ECO revisions on their
patched copies (`make eco-sim`), the partition's flow through global placement
with its constraint and floorplan checks, and `signoff --early` at both levels.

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
| `make views` | the hand-off views of each level and of the ECO revision `kvg_top-eco2` (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views/`, read back to check them |
| `make integration-tables` | the outline, pin map by edge and port timing at SS, TT and FF of the top, from its views in `build/views/kvg_top/` (`make views-kvg_top`), into `doc/integration_tables.rst` for the integration notes; `make test-integration-tables` tests the script on a hand-written block |
| `make top-ir` | the flow's own static IR run of the top on its floorplan grid, which sizes the grid |
| `make eco-sim REV=eco1` (or `eco2`) | the ECO revision's RTL and bench patches applied to a copy in `build/eco/`, and its bench runs |
| `REV=eco2 eco/mutants.sh` | the seeded faults in an ECO revision's new logic, each of which a bench run must catch |
| `make eco1`, `make eco2`, `make eco-signoff` | each ECO built on the previous revision's routed top, and its sign-off variant (`signoff/kvg_top.eco1.toml`, `signoff/kvg_top.eco2.toml`) |

Results go to `build/`, which you can make a link to a cache folder.
Each stage reruns when the content of its inputs changes. The flow runs at
`THREADS=8` by default; keep the same count to repeat a run exactly.
