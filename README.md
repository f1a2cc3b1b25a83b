# Nudibranch-KVG

Nudibranch-KVG is the key-value gather unit of a sparse-attention inference
accelerator. It takes up to four token indices a cycle from the top-k scoring
engine, merges duplicates in a 16-entry window, translates each 16-token page
through a 2048-entry block table, asks the DMA for pages that are not resident,
and streams the selected FP8 key and value rows to four dot-product arrays at
up to two row pairs a cycle. It is built in ASAP7 at 1.06 GHz as one top level,
`kvg_top`, over four copies of a hardened gather partition, `kvg_part`, with 34
SRAM macros.

![Placed top level: the top region at the west end, then the four partitions with their channel stages, over the south port band](runs/kvg_top.png)

The specification is in `doc/` (start at `doc/index.rst`), and the port and
register contract in `doc/interface.rst`.

## Status

The design is **not signed off** as a whole, and no release is declared. No clean
`make signoff` run was made in this pass, so the figures below come from the
run records named beside them.

- Top: the flow of commit 40d8fe1 routed the port band layout in full, from a
  global route with no overflow to a detailed route with 0 DRC markers (top
  routing record). Sign-off of that route (top sign-off record) passes
  placement, grid, routing, LVS, DRC, parasitics, equivalence, structure,
  crossings, power, SDC and exceptions. It is OPEN on setup (-283.7 ps at SS),
  hold (-14.8 ps at FF, output hold -8.0 ps), slew (1,024 pins at SS), one
  port register's skew (54.8 ps against 47.2 ps) and IR drop in the south port
  band, and FAIL on `rtl`. The flow has since changed at each of those causes
  (top closure record): synthesis maps the top's arrays one RTL element at a
  time (`rtl` then passes on the new synthesis), the band's lower rails are
  tied to the power mesh, every edge port's buffer stands at its pin, hold
  chains are planned one per launch pin and round (setup +19.8 ps and TNS 0
  after the tree, in place of -235.8 ps), and the routed database gets the
  partition's repair stage with a step that takes out hold cells the routed
  wires no longer need. The new top was built on the partition's passing
  views through the global route (no overflow, after 49 extra iterations),
  where the route stage's own repair stopped in legalization (DPL-0036: 160
  long-wire repeaters, 147 of them on the fill bus spans over `u_part0`,
  found no row within reach). With a fixed repeater on every fill bus span
  (commit d257b70) the tree met setup (+16.2 ps) but the global route kept 23
  places of M6 overflow after its 50 extra iterations, so the new top has no
  detailed route and no sign-off yet. M6 is the only horizontal layer over
  the partitions, and the next step is more room there.
- Partition: **SIGNOFF PASS** on the sixth closure run, built by the flow
  from committed files in 63 minutes at 4 threads: setup +14.5 ps at SS,
  hold +8.7 ps at FF, port register skew 27.1 ps, no slew miss and every port
  buffered, with the repair on the routed database as a stage (partition
  closure record). Its timing views are written one corner per session.
- ECO revisions: `eco1` (pending-fill flag) and `eco2` (eviction stall) are
  specified, patched and tested on RTL: all 13 and 21 bench runs pass, and
  every seeded fault in the new logic is caught (9 of 9, 25 of 25). Synthesis
  now names each flop after its register, so the patches pair registers by
  name. On the element-wise synthesis eco1 is 29 cells and eco2 308 (196 on
  the earlier one, so eco2 is now over its goal of 200), each proven
  equivalent to its revision's synthesis at netlist level. Neither has been
  applied to the routed top yet (ECO record).

**RTL freeze** is declared as of commit fc427b3, the last change to `rtl/`.
The ECO revisions change the RTL only through the patches in `eco/`.

Targets against measured results. Every SRAM timing rests on typical-only
views, so slack figures are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, `func` mode at SS, 5% OCV, 28 ps uncertainty | 943 ps | partition +14.5 ps; top -283.7 ps on its routed layout (inputs whose hold chains take their setup budget) | partition closure, top sign-off |
| Hold at FF, 8 ps uncertainty | 0 ps | partition +8.7 ps; top -14.8 ps, output hold -8.0 ps | partition closure, top sign-off |
| Port register skew | 5% of the period (47.2 ps) | partition 27.1 ps; top 54.8 ps at one of 1,097 port registers | partition closure, top sign-off |
| Clock slew | 60 ps at TT | partition 36.3 ps; top met at sign-off | partition closure, top sign-off |
| Throughput of the workload | at least 1900 row pairs per 1000 cycles | 1999 | `signoff` bench, run `workload` |
| Latency, unloaded | 16 cycles | 15 cycles | `signoff` bench, run `latency` |
| SLVT share of cells | at most 35% | partition 0.19% on its final database; top 4.46% at global route after its repair | partition closure, top global route |
| Starting utilization of each partition | 44% | 45.83% (the partition's floorplan did not change in this pass) | partition sign-off record |
| Channels between partitions | at most 12 um | 11.664 um | floorplan check |
| Outline | strip of about 8:1; at most 164,000 um2 top, 32,000 um2 partition | 1,068.336 x 147.96 um, 7.2:1, 158,071 um2; partition 210.816 x 145.8 um, 30,737 um2 | top floorplan record |
| Size | about 112,000 placed cells, 34 macros | partition 22,483 placed (sign-off's count); top 51,933 at global route after its repair, with the tree, 6,896 hold buffers and about 4,900 port buffers; unit about 141,900, 27% over the estimate, with the window at 16 entries | partition closure, top global route |
| Mutants caught, top and partition | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 at each level | top and partition sign-off |
| Mutants caught, ECO logic | every seeded fault | eco1 9 of 9, eco2 25 of 25 | `eco/mutants.sh` |
| Routing layers | partition M1 to M5, top M1 to M7 | partition routed with 0 markers; top routed on M2 to M7 with 0 DRC markers, sign-off routing and LVS pass | partition closure, top routing |
| Power on the workload | activity on 95% of pins | partition 70.52 mW at TT; top sign-off power passes with each partition at its own run's figure | partition closure, top sign-off |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.39%; top 35.80% VDD and 68.45% VSS in the south port band, whose lower rails had no M2-M5 stack (tied by M3 straps since, not yet judged on a routed layout) | partition closure, top sign-off, top closure |
| Coverage of lines and branches | 90% | partition 100% and 100%; top 100% and 99.6% | `signoff` coverage |
| Scan shift through every chain | all chains pass | partition 4 of 4 and top 20 of 20 on the routed layouts of commit ac14f16; eco1 20 of 20 | `make signoff` scan items, ECO record |
| Four-state run | no control output unknown after reset | pass | `make xcheck` |
| Flat timing across the hierarchy | met | not run on the routed port band layout; -358.9 ps and -218.6 ps on the layouts of commit ac14f16 | flat timing |

The window depth stays at 16 entries. The unit's measured size is above the
requirements' estimate of about 112,000 cells because the top is about twice
its estimate (mostly the window) and the partition about 90% over it, as the
corrected sizes in the architecture say. Nothing is padded or cut to meet it.

Open, each with its figure in `signoff/pending`: a routed top on the new
flow, whose global route keeps 23 places of M6 overflow once the fill bus
spans have repeaters of their own (without them, its repair stopped on
repeaters that found no row in the port band); the top's setup, hold, slew, port skew, IR drop and
`rtl` on a routed layout; the spread of the top's clock tree between SS and
FF, which sets every input's hold need; the loop from the intake's read
pointer into the window's clock gates (-107.8 ps at global route); flat
timing; the hand-off views of the new layouts; and the ECO revisions' layout
(both patches are proven on netlists, eco2 at 308 cells against its goal of
200, and neither is applied to a routed top).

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
| `make top-ir` | the flow's own static IR run of the top on its floorplan grid, which sizes the grid |
| `make eco-sim REV=eco1` (or `eco2`) | the ECO revision's RTL and bench patches applied to a copy in `build/eco/`, and its bench runs |
| `REV=eco2 eco/mutants.sh` | the seeded faults in an ECO revision's new logic, each of which a bench run must catch |
| `make eco1`, `make eco2`, `make eco-signoff` | each ECO built on the previous revision's routed top, and its sign-off variant (`signoff/kvg_top.eco1.toml`, `signoff/kvg_top.eco2.toml`) |

Results go to `build/`, which you can make a link to a cache folder.
Each stage reruns when the content of its inputs changes. The flow runs at
`THREADS=8` by default; keep the same count to repeat a run exactly.
