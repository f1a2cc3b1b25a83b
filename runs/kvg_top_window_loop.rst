Window loop at the intake head
==============================

The worst setup path of the routed top (fourth run, top closure record) is
the window loop: ``u_intake/read_pointer[0]_reg`` through the intake's head
select, a 4-to-1 multiplexer of 97 bits, into the dedup window's compare
logic and pop decision, ending at the window's clock gate enables and
``entry_row`` registers. It is 26 cells deep and misses by 124.5 ps at SS
with its cells already in SLVT. The architecture names the cause: the read
pointer's fanout and the head select take about a quarter of the cycle
before the window sees its first input.

Change
------

``rtl/kvg_intake.sv`` now holds the head of the queue in a register of its
own, so ``head_config``, ``head_data`` and ``head_valid`` come straight from
flops. The register holds ``entry[read_pointer]`` in every cycle. On a pop it
loads the entry behind the head, which is selected through a second pointer
registered one entry ahead of the read pointer, so the pop drives only the
final 2-to-1 choice. When the entry that the head names after the edge is
written at the same edge, the register loads the incoming word instead.
Reset loads entry 0, because the entries have no reset and a reset read
pointer names entry 0. With ``scan_en`` high every entry gate is open, so
the head loads the incoming word as every entry does. The valid flag is
registered as ``count_next != 0``. The entries, their clock gates, the
pointers, the count, ``idx_ready`` and both assertions are unchanged, and
the head register is an ungated flop with no reset (the flow's synthesis
maps no enables to clock gates, so an enable would only have added a
multiplexer).

Equivalence proof
-----------------

``tests/top_units/kvg_intake_ref.sv`` is the intake of commit 670384f with its
module renamed. The proof (``tests/top_units/intake_equiv.sby``, run by
``make top_units_intake_equiv``) puts both on the same pins with ``clk`` a
free input (multiclock, so the entries' gated clocks and ICG latches are
modelled as built) and ``DEPTH`` at its package value of 4. Both copies
start with equal entries, pointers, count, ``idx_ready`` and latches and see
``rst_n`` low at the first edge. The head, second pointer and valid
registers start free. From that edge on, ``idx_ready``, ``head_valid``,
``head_config`` and ``head_data`` must be equal in every cycle, for every
input sequence, pops from an empty queue included. The intakes' own
assertions are removed from the proof for that reason and stay with the
benches. Induction holds with the state of both copies kept equal and the
head register kept equal to ``entry[read_pointer]``::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The cover task reaches a full queue, a push into an empty queue, and a push
together with a pop of the last entry, all by legal traffic.

``make top_units_intake_equiv_faults`` plants three faults in copies of the
intake and passes only when the proof gives a counterexample on each. The
first takes ``head_data`` one cycle late (``always_ff @(posedge clk)
head_data <= head[95:0];``). Its counterexample ends at the first edge,
inside the reset, where the reference shows entry 0 (``0x0``) and the faulty
copy still shows its register from before the edge
(``0x800000000000000000000000``)::

   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary:   failed assertion intake_equiv._witness_.check_366 at intake_equiv.sv:90.7-90.56 step 1
   DONE (FAIL, rc=2)

The second fault drops the push term of the pop path's bypass and fails at
step 7 on ``head_data``. The third drops the reset load of entry 0 and fails
at step 1, which shows that the proof sees ``head_data`` while the queue is
empty. Each broken copy exists only in the build folder.

Benches
-------

Every bench below was run on commit 6bcb6ff's RTL and passes:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make top_units``
     - lint, every unit bench, both proof targets and both simulator builds of ``kvg_top`` pass
   * - ``make top_units_mutants``
     - 12 of 12 caught, the intake's mutant included
   * - ``make sim``
     - 12 of 12 runs pass, 1999 row pairs per 1000 cycles, unloaded latency 15 cycles
   * - ``make xcheck``
     - ``XCHECK PASS``
   * - ``signoff run signoff/kvg_top.toml --only lock,design,bench,coverage,mutants``
     - design, bench (15 of 15), coverage and mutants pass, with survivors 14, 29 and 99, the three that the README lists. Lock is not applicable in a scratch checkout.
   * - ``make eco-sim REV=eco1``, ``REV=eco2``
     - 13 of 13 and 21 of 21 runs pass with both revisions' patches applied

Synthesis timing
----------------

The top was synthesized with the flow's script (``flow/synth.tcl``) twice in a
scratch build, on the RTL of commit 670384f and of commit 6bcb6ff, with the
partition's signed-off views linked in. Each netlist was then read at SS with
``scripts/synth_timing.tcl``::

   LEVEL=kvg_top OUT_DIR=<build>/kvg_top RTL_FILES="<top RTL>" yosys -c flow/synth.tcl
   OUT_DIR=<build>/kvg_top NETLIST=<build>/kvg_top/1_synth.v REPORT_DIR=<build>/timing \
     sta -no_splash -threads 4 -exit scripts/synth_timing.tcl

Clocks are ideal and no net is buffered at synthesis, so every slack below is
far under the placed figure wherever a net has a large fanout. The
comparison lies in the depth and in the time at which the path leaves the
intake. A cell count includes the launching flop and leaves out the endpoint.

.. list-table::
   :header-rows: 1

   * - Path (worst of its group)
     - 670384f
     - 6bcb6ff
   * - ``u_intake`` into ``u_window``
     - -2941.0 ps, 23 cells, from ``read_pointer[0]_reg`` (198 loads) to ``candidate[2][15]_reg``
     - -381.4 ps, 20 cells, from ``head_config_reg`` to ``candidate_valid[2]_reg``
   * - cells in ``u_intake``, time the path leaves it
     - 5 cells, 2700.4 ps
     - 2 cells (flop and inverter), 69.4 ps
   * - ``u_intake`` into the window's clock gate enables
     - -2711.8 ps, 17 cells, leaving the intake at 2790.6 ps
     - -190.6 ps, 14 cells, leaving the intake at 302.0 ps
   * - ``u_intake`` through the window back into ``u_intake``
     - -2731.3 ps, 21 cells, ``read_pointer[0]_reg`` to ``count[2]_reg``
     - -1162.8 ps, 16 cells, ``head_data[11]_reg`` to ``head_config_reg``
   * - whole top
     - -4124.6 ps, ``u_reset/unit_rst_n_reg`` into ``u_slots``
     - -4189.3 ps, the same reset net, which now has about 100 more loads

On 670384f, ``read_pointer[0]_reg`` drives 198 loads and its inverter 195,
which take 2527.7 ps of the path before the head select, unbuffered. On
6bcb6ff the window's paths start at a head flop, and the worst window path
is the same window logic as before with the intake's five cells gone. The
new loop back into the intake runs from a head flop through the window's
pop decision into the head register's select, which drives 194 loads from
one ``OR4x1`` (934.7 ps of that path, unbuffered).

Synthesis adds 701 cells and 100 flops (97 head bits, 2 for the second
pointer, 1 for the valid flag) to ``u_intake``, from 926 to 1,627 cells and
from 171.1 to 254.8 um2. The whole top goes from 30,251 to 30,955 cells.
The other 3 cells of difference lie in ``u_slots`` (+4) and
``u_distributor`` (-1), whose RTL did not change.

Layout
------

The top's fifth run was built on this RTL (top closure record). The window
loop leads at no stage: placement reads setup +22.6 ps at SS with ideal
clocks and 1.31 % SLVT, against -13.7 ps and 4.46 % on the fourth run, and the
scratch sign-off of its detailed route reads -86.5 ps, on the distributor's
far stages, against -124.5 ps on the window loop. The pop's select into the
head register does not appear among the worst paths of any stage. The same
scratch sign-off passes ``rtl`` and ``equiv`` on the fifth run's final netlist.

Not run
-------

No power figure of the intake alone and no scan shift run were made on the
new netlist. The ECO patches still apply and their benches pass, but their
netlist patches and cell figures were derived against the old top synthesis
and were not derived again.
