ECO revisions on the routed top
===============================

``make eco1`` and ``make eco2`` build each revision on the previous one's
final database (``mk/eco_flow.mk``). Each revision runs in three steps:

1. ``flow/eco_derive.sh`` derives the gate-level patch from the revision's
   synthesis (``make eco-synth REV=...``) and the previous final netlist with
   ``flow/eco_patch.py``, applies it to that netlist with
   ``flow/eco_netlist.py`` and proves the result equal to the synthesis with
   ``flow/eco_equiv.tcl``. Only a proven patch goes on.
2. ``flow/kvg_top.eco.tcl`` applies the patch to the database with spare
   cells where one lies within reach, legalizes the new cells with every
   other cell locked, and routes the changed nets again.
3. ``flow/finish.tcl`` writes ``final.odb``, ``final.def``, ``final.v`` and
   ``final.gds`` under ``build/kvg_top-<rev>/``.

``make eco-patch REV=eco1`` (or ``eco2``) runs step 1 alone on netlists: eco1
on the base synthesis, eco2 on eco1's patched netlist, in
``build/eco/<rev>_netlist/``. Each revision is signed off with its own
variant, ``signoff/kvg_top.eco1.toml`` or ``signoff/kvg_top.eco2.toml``, with
``make eco-signoff``.

How the patch is found
----------------------

No tool computes the patch. Synthesis names every flop after its register
bit, so the script pairs the registers of the new synthesis with the base's
by name. A flop that an earlier revision added carries the revision as a
prefix (``u_config/eco1_pending_seen_reg``) and pairs without it. The few
registers left over pair by their states over a random run of 160 cycles
from reset, with ``fill_op[1]`` held low so that no eviction starts, and so
does a spare flop that an earlier revision took, since it keeps its spare
name. No register of the database is renamed.

Every register input, clock gate pin, macro input and output port is then
compared on 65,536 random states, and by the sources (registers, ports and
macro outputs) that it rests on. A quarter of the states give every field of
one width the same value, so that compares between slot numbers resolve both
ways. Where a sink differs, the script first moves the changed nets: nets
that keep their name in both netlists (the nets between units, named through
the base synthesis where a final netlist knows them by number), then nets
inside units that equal a base net while the new flops stay idle. A moved
net's load keeps the old function where no sink behind it takes the change.
A moved net or a changed sink is then built from its own function and one or
two terms of the new synthesis where that is cheaper (``old & ~(release &
slot == 9)`` is one cell), and otherwise from the synthesis's cone down to
base nets of the same value and sources. Dead gates are swept.

The proof cuts both netlists at their flops, clock gates and macros (scan
held off) and compares them with ABC's ``cec``. A random state can miss a
change that needs a rare match, so where the proof fails its counterexample
goes back into the script's states and the patch is derived again, up to
eight rounds.

Runs
----

The runs of this section used the patch script of commit d1df9d8, from before
the synthesis kept register names. The section after them gives the patches
as they are derived now.

All runs used cores 12 to 14 and 3 threads, on the base database of the clean
``make signoff`` run of commit ac14f16 (``build/kvg_top/final.odb`` with its
extracted parasitics from ``build/signoff/kvg_top``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Patch
     - Cells added
     - Cells moved
     - Spares used
     - Cells removed
     - Nets rerouted
   * - eco1
     - 2 changed registers (``answer_data[0]`` and ``[24]``), 1 new register
     - 22
     - 0
     - 1
     - 6
     - 67
   * - eco2
     - 54 nets between units and 501 nets inside units taken over, 169
       changed sinks, 2 new registers
     - 1,898
     - 0
     - 10
     - 1,718
     - 3,383

eco1
~~~~

The patch script found exactly the changes that the RTL makes: the new
``PENDING_SEEN`` register, and the read-back bits 0 (the flag) and 24 (the
``IDENT`` change). No spare flop lies within 200 um of ``u_config`` (the spares
sit about 200 um away, below the translation macros), so the flag is a new
``SDFHx1`` on the clk leaf of the nearest flop, inserted in that flop's scan
chain just ahead of it::

    u_config/eco1_631 on clknet_leaf_12_clknet_tap_0_regs, in the scan chain ahead of u_window/_20388_
    patch: 22 new cells (0 ties), 1 spares used
    swept 6 cells that drove nothing
    22 cells added, 0 moved, 1 spares used, 6 removed, 67 nets to route again

eco2
~~~~

eco2's patch is far over the goal of 200 cells. The eviction stall changes
the control of translation (``advance``, ``hit_valid``, ``park_push``,
``allocate``), so the next state of most registers behind it changes, and the
script's search for nets that changed in a few states found 1,187 candidates
inside units, of which 555 stayed forced. A net that it wrongly takes for the
old version of a changed one is rebuilt in full, which is where most of the
1,905 cells come from (1,173 of them in ``u_translate`` on a trial against the
base database). The table's and the slot state's memory inputs also come out
changed in the patch, though the specification keeps the stall off the memory
address paths, which points at such wrong matches. A hand-built patch of the
changed control nets would need about 190 cells by a count of the RTL's
changes (32 slot states, the fetch push mux, the stall compare). eco2 was
built with this patch to check the flow, and is not a candidate revision.

Equivalence and the frozen checks of eco1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kvg_top.eco1.toml --only equiv,frozen,goals`` ran twice,
on two builds of eco1 that differ only in the register names.

.. list-table::
   :header-rows: 1

   * - Item
     - Registers keep the base names
     - Registers take the new synthesis's names
   * - equiv
     - FAIL, 2,710 of 6,070 registers differ, 114 without a partner
     - PASS, 6 of 6 items
   * - frozen (pins, pin order, outline)
     - PASS
     - PASS
   * - frozen clock_tree
     - PASS (the new flop allowed by ``except``)
     - FAIL, 1,332 changes, each renamed flop counted as removed and added
   * - cells added or moved (goal 200)
     - 22
     - 1,355

Sign-off pairs registers by name. The revision's synthesis numbers the flops
of ``u_config``, ``u_slots`` and ``u_translate`` differently from the base
synthesis, and the two ranges overlap, so with the base names equiv paired
different registers that share a number::

    fail registers: 2710 of 6070 registers' next states differ from the synthesised netlist

After the rename, equiv proves the final netlist against the patched RTL's
synthesis, but the frozen check and the cell count read the 1,249 renamed
flops of eco1 as new cells. Both hold only once the synthesis names each flop
after its register, which ``flow/synth.tcl`` does not do yet. The committed
flow renames, since the proof is the one that decides whether the patch is
right.

Detailed route
~~~~~~~~~~~~~~

The detailed route of the changed nets did not finish on the top. The first
try, with the guides that the incremental global route gave every net, stood
at 10 % of its first pass after 16 minutes and 27 GB::

    Completing 10% with 0 violations.
    elapsed time = 00:16:17, memory = 26908.23 (MB).

The second try kept guides on the 67 changed nets only, and had not reached
10 % after 17 minutes at 25 GB. Both were stopped. The revisions were then
built with ``ECO_DETAILED_ROUTE=0``, which leaves the changed nets with their
global route only, so their routing, DRC and LVS are not yet judged.

Scan shift
~~~~~~~~~~

The scan shift run on eco1's final database (``scripts/scan_shift_sim.sh``,
as ``make eco-checks-eco1`` runs it) passed every chain, the new flop
included::

    SCAN SIM PASS: kvg_top, 20 passed, 0 failed, 610 s

The other own checks of the revision (four-state run, flat timing, SLVT
share) have not run, since flat timing needs the revision's sign-off
parasitics.

Timing
~~~~~~

The table gives the worst slack before the change, with the base's extracted
parasitics, and after it, with global route parasitics on every net. The two
are estimated differently, so the difference is not the change's.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1 start (extracted)
     - eco1 final (global route estimate)
   * - setup at SS
     - -374.0 ps
     - -228.3 ps
   * - hold at FF
     - -282.0 ps
     - -90.5 ps

``repair_design`` on the patch, with every other cell and net held, found
nothing to repair in eco1. In eco2 it stopped on a net whose loads are held
(RSZ-3006), and the patch went on unrepaired.

Run times
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - eco1
     - eco2
   * - patch script (Yosys JSON and ``eco_patch.py``)
     - about 2 min
     - about 3 min
   * - ECO stage, without the detailed route
     - 165 s
     - not finished, over 15 min in the incremental global route of
       3,383 nets
   * - final stage with GDS
     - 28 s
     -
   * - ``signoff --only equiv,frozen,goals``
     - 68 s equiv, 124 s frozen
     -

Register names kept by synthesis
--------------------------------

Cause. The base synthesis and the revisions' synthesis numbered their flops
afresh (``u_config/_2831_``), so the script paired registers by simulation
and renamed the database's registers after the new synthesis. The frozen
clock tree and the cell count then read 1,249 renamed flops of eco1 as
removed and added (1,355 cells against the goal of 200). eco2's wrong
pairings made most registers behind the stall look changed, and the script
rebuilt whole cones, mostly in ``u_translate`` (1,905 cells).

Fix. ``flow/synth.tcl`` names each flop after its register bit (commit
bb2a923), and the patch script was reworked as described above. All runs
below used cores 8 to 10, a base synthesis and the revisions' synthesis made
at commit bb2a923 in this worktree (``make top-synth``, ``make eco-synth``),
and ``make eco-patch REV=eco2``, which derives eco1 on the base synthesis
and eco2 on eco1's patched netlist.

Every register keeps its base name in each revision's synthesis, except:

.. list-table::
   :header-rows: 1

   * - Revision
     - New registers
     - Registers named otherwise
   * - eco1 against the base
     - ``u_config/pending_seen_reg``
     - none
   * - eco2 against eco1
     - ``u_fill/evict_open_reg``
     - ``u_config/slot_index[4:0]_reg`` becomes
       ``capture_address[4:0]_reg``, the same register, which the base names
       after its alias ``slot_index`` and eco2 turns into a select

The script pairs the five renamed registers by their states and records
them in the patch (``register`` lines), and the proof pairs them through
that list. The registers whose next state eco2 changes keep their names.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit d1df9d8)
     - After
   * - eco1 patch
     - 22 cells, 1,249 registers renamed
     - 23 cells (22 gates, 1 flop), none renamed
   * - eco1 cells counted against the goal of 200
     - 1,355
     - 23 by the patch, not yet built on a database
   * - eco2 patch
     - 1,905 cells
     - 196 cells (195 gates, 1 flop), 77 nets moved
   * - eco2 proof
     - not run
     - PASS in the third round
   * - time of the patch step, on netlists
     - about 2 min for eco1, 3 min for eco2, with no proof
     - 91 s for eco1, 357 s for eco2 (three rounds), on two cores

eco2's patch lies on the changed control nets: 83 cells in ``u_slots`` (the
release clear of the 32 ready bits), 40 at the top (the fetch port's word
select, 32 of them masking the frame bits of an acknowledge), 36 in
``u_translate`` (the stall, the released-slot miss and the slot compares), 21
in ``u_fill``, 13 in ``u_config`` and 3 in ``u_fetch``. The table's and slot
state's addresses are not touched; their enables and write enables take the
changed ``allocate``. The first two rounds' patches (189 and 191 cells)
failed the proof on ``decision_hit`` and ``decision_miss`` of ``u_translate``,
a lookup decided at the edge that releases its slot::

    eco_equiv: Verification failed for at least 2 outputs:  u_translate.decision_hit_reg.state.d u_translate.decision_miss_reg.state.d
    eco_derive: eco2 PASS in round 3, 196 cells

The proof was seen to fail on a deliberately wrong patch: eco1's patch with
the pending-clear address decode reading ``head_data[1]`` in place of
``head_data[0]`` (a copy, ``build/eco/eco1_wrong``)::

    eco_equiv: Networks are NOT EQUIVALENT.  Time =     1.80 sec
    eco_equiv: Verification failed for at least 1 outputs:  u_config.pending_seen_reg.state.d

The final netlist adds scan, buffers, the tree's cells and spares. As a
stand-in, the base's placed and clock-tree database of this worktree
(``make top-cts``, written as Verilog) was proven equal to the base synthesis.
The proof dropped the 10 spare flops and seven ``u_fill`` flops that the base
reads only in its scan chains (``evict_valid``, ``release_valid`` and
``operation_slot``). Both revisions were then derived on it, with the base
synthesis naming its nets between units: eco1 took 23 cells in one round and
eco2 198 cells in two. The tree clones clock gates into regions
(``u_icg_region2``), and the script takes a clone with its gate.

Not run: ``make eco1`` and ``make eco2``, since there is no routed base on
this floorplan. No patch was applied to a database, so spare use and the
counts of cells added or moved are not known, and neither revision's sign-off
ran. Note that a base database must come from a synthesis of commit bb2a923
or later: on one synthesized before it the flops carry numbers, and the
revisions' registers would pair by their states only.

What is open
------------

- The detailed route of the changed nets, so routing, DRC and LVS of both
  revisions are not judged. Neither revision's full sign-off has run.
- Both patches are proven on netlists only. Neither has been applied to a
  database, so the goal of 200 cells added or moved is not yet measured.
- The bench of the revisions still lacks its patch, so ``bench`` judges the
  patched RTL with the base testbench.

Patches on the element-wise synthesis
-------------------------------------

The top's synthesis now maps its unpacked arrays to flops one RTL element at a
time (top closure record), so both revisions were derived again with
``make eco-patch REV=eco1`` and ``REV=eco2`` on the new base synthesis, at the
flow of commit 50c5a0f:

.. code-block:: text

   eco_derive: eco1 PASS in round 1, 29 cells
   eco_patch: wrote build/eco/eco2_netlist/eco.patch.new: 308 cells, 1 of them flops, 180 sinks rewired
   eco_equiv: PASS, 18716 ports and cut points equal
   eco_derive: eco2 PASS in round 2, 308 cells

Both patches were proven, but eco2 grew from 196 to 308 cells, over the goal
of 200 cells added or moved: 146 of them in ``u_translate`` and 85 in
``u_slots``, 80 of them ``AO22x1``, with 170 nets moved to a new driver.

Cause. The patch script takes a base net for a synthesis net only where both
have the same value and rest on the same sources, and it reads the sources
from the structure of each cone. In the element-wise synthesis of eco2, the
input of each ``replay[0]`` bit of ``u_translate`` holds the same bit of
``replay[2]`` in its cone, although no state lets it through, and the base's
cone holds no such source. The 63 inputs of ``replay[0]``, and 23 other nets
of ``u_translate`` whose cones hold a ``replay[1]`` bit in the same way,
therefore counted as changed although their values were right, and each was
moved to a new driver: a select on the net's own function (63 of the
``AO22x1`` cells) or an ``OR2x2`` with a copied term, 110 cells that the
eviction does not need. eco1 showed the same on six ``u_translate`` sinks,
which it rebuilt for nothing.

Fix. Commits b7cb84a and 9ef04e1 change ``flow/eco_patch.py`` in three ways:

- A source that only the synthesis net rests on is no difference where
  inverting all such sources together, in every one of the 65,536 random
  states, leaves the synthesis net's value unchanged. eco2 needs 89 such runs.
  A source that a net does let through in a state that the random states miss
  is left to the proof, like any other rare difference.
- A function is built once per patch, so a ``NAND2x1`` beside the ``AND2x2``
  of the same inputs comes from one cell and its inverse. An inverse is taken
  from the complement cell for the ``AND4``, ``AND5``, ``OR4``, ``OR5``,
  ``AO31``, ``AO32`` and ``OA211`` families as well, where the pins match.
- Where the drivers of three or more moved nets read one base net, the script
  finds the value that this net needs at those pins in each state, and builds
  it from the net and one net of the synthesis if that costs less than the
  moved nets' own drivers. The 32 frame bits of the fetch port's word all read
  ``~answer_valid`` (``_057_``), so one ``AND2x2`` with the inverse of
  ``evict_acknowledge`` takes the place of 32 masking cells.

Both revisions were derived again with ``make eco-patch REV=eco1`` and
``REV=eco2`` at commit 9ef04e1, on cores 11 to 14, with the base synthesis of
commit 8b2c56c. The revisions' synthesis was run again and came out identical:

.. code-block:: text

   eco_patch: 2 changed sinks: u_config 2
   eco_equiv: PASS, 18695 ports and cut points equal
   eco_derive: eco1 PASS in round 1, 23 cells
   eco_patch: 84 nets moved to a new driver, 10 sinks rebuilt
   eco_patch:   net _057_ at the inputs of 32 moved nets' drivers (and): 8 cells in place of 256
   eco_patch: wrote build/eco/eco2_netlist/eco.patch.new: 156 cells, 1 of them flops, 94 sinks rewired
   eco_equiv: PASS, 18716 ports and cut points equal
   eco_derive: eco2 PASS in round 2, 156 cells

The 8 cells of the shared net include the acknowledge term, which the fetch
port's other inputs use as well. The first round's patch (152 cells) failed
the proof on ``decision_hit`` and ``decision_miss`` of ``u_translate``, as it
did before the change, and the second round learned the counterexample.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 50c5a0f
     - Commit 9ef04e1
   * - eco1 patch
     - 29 cells: 22 ``u_config``, 7 ``u_translate``
     - 23 cells: 22 ``u_config``, 1 ``u_translate``
   * - eco2 patch
     - 308 cells: 146 ``u_translate``, 85 ``u_slots``, 40 top,
       21 ``u_fill``, 13 ``u_config``, 3 ``u_fetch``
     - 156 cells: 73 ``u_slots``, 39 ``u_translate``, 21 ``u_fill``,
       13 ``u_config``, 7 top, 3 ``u_fetch``
   * - eco2 nets moved to a new driver
     - 170
     - 84 found, 52 of them moved (the 32 frame bits take the shared net)
   * - eco2 proof
     - PASS in round 2
     - PASS in round 2
   * - ``make eco-patch``, with the revision's synthesis
     - not timed
     - 139 s for eco1 (54 s synthesis), 296 s for eco2 (54 s synthesis,
       two rounds)

The proof was seen to fail on a deliberately wrong patch after the change: a
copy of eco2's patch (``build/eco/eco2_wrong``) whose release decode of slot 25
reads the ``beat_slot[3:2] == 0`` predecode in place of ``== 2``::

    eco_equiv: Networks are NOT EQUIVALENT.  Time =     2.85 sec
    eco_equiv: Verification failed for at least 1 outputs:  u_slots.state[25][1]_reg.state.d

Both revisions were derived a second time from a clean copy of commit
9ef04e1, with ``flow/eco_derive.sh`` and the arguments of ``make eco-patch``
on the same synthesis netlists, eco2 on that run's eco1 netlist. The patches
came out as above (eco1 23 cells in round 1, 76 s, and eco2 156 cells in round
2, 244 s, synthesis not included). The proof also failed on a second wrong
copy of that eco2 patch (``build/eco/eco2_wrong_stall``), whose stall compare
in ``u_translate`` reads ``operation_slot[1]`` in place of
``operation_slot[0]``::

    eco_equiv: Networks are NOT EQUIVALENT.  Time =     0.75 sec
    eco_equiv: Verification failed for at least 2 outputs:  u_park.entry_group[1][65]_reg.state.d u_park.entry_ready[1]_reg.state.d

Still open:

- ``u_slots`` takes two cells for each of the 32 ready bits, a decode of
  ``beat_slot`` and the release clear. A decode shared with the release across
  the slots, on the base's two-bit predecodes, would need about 43 cells.
- Neither patch has been applied to a database, so the cells added or moved on
  the routed top are not yet counted against the goal of 200.
- The first round of eco2 still misses the release at the decision edge, so
  eco2 depends on the proof's counterexample for its second round.

Patches on the netlist of the intake's head register
----------------------------------------------------

The RTL change of the intake's head register gives a new base synthesis, so
both patches were derived again (``make eco-patch REV=eco1`` and ``REV=eco2``
on the current ``build/kvg_top/1_synth.v``):

.. code-block:: text

   eco_derive: eco1 PASS in round 1, 23 cells
   eco_derive: eco2 PASS in round 3, 158 cells

eco2 now needs a third round (its proof failed on rounds 1 and 2, each giving
the counterexample for the next). eco1's patch was also derived on the final
netlist of the fifth run after its repair stage (``make
build/kvg_top-eco1/eco.patch``), the database that an ECO would start from:
23 cells, proven equal to the revision's synthesis (18,995 ports and cut
points). Neither patch has been applied to a routed database in this pass.

eco1 on the repaired fifth run
------------------------------

With the base's route clean (top closure record, repair of commit db81b86),
``make eco1`` ran at 14 threads from the base's final database and the
extracted wires of its sign-off run. The patch, derived and proven on the
base's final netlist (``make build/kvg_top-eco1/eco.patch``)::

   eco_derive: eco1 PASS in round 1, 23 cells

The ECO stage (the script of commit db81b86: every net keeps its guides, the
clock nets go off their rule while the router runs, a pin without access is
routed again):

.. code-block:: text

   [04:01:35] u_config/eco1_pending_seen_reg on clknet_leaf_36_clknet_tap_0, in the scan chain ahead of u_window/entry_same_page\[100\]_reg
   [04:01:35] patch: 22 new cells (0 ties), 1 spares used
   [04:01:35] swept 2 cells that drove nothing
   [04:01:55] 22 cells added, 0 moved, 1 spares used, 2 removed, 66 nets to route again
   [04:33:56] 86 clock nets off their rule for the route, with their guides
   [05:05:22] 0 of 86 checked nets left open by the route:
   [05:05:52] eco1 route: 0 DRC markers

The route waited 32 minutes for memory while the base's sign-off ran, then
took 31 minutes over the whole die (960 markers after its first pass, 95 after
the second, 0 at the end), with no pin without access and no clock net left
open. The stage's own timing report after it reads the new wires from the
global route's estimate on every net, so its figures (setup -60.4 ps, hold
-69.5 ps) are not comparable with the extracted ones; sign-off's are below.

Its sign-off (``signoff run signoff/kvg_top.eco1.toml -j 10 --only`` with the
base's list of checks plus ``frozen`` and ``goals``): routing, LVS, DRC,
``frozen`` (pins, their order, outline and clock tree kept), equivalence with
the patched RTL's synthesis, ``rtl``, IR drop and the rest pass as on the
base (``frozen`` failed only on its pending row, which had nothing left
under it). Against the base's sign-off:

.. code-block:: text

   figure                     base (repair of db81b86)     eco1
   setup WNS at SS               -12.9 ps (3)               -223.7 ps (64 endpoints)
   hold WNS at FF                 -9.3 ps (4)                 -8.9 ps (3)
   slew pins over, SS              542                         559
   port register skew, SS         58.3 ps                     58.8 ps
   clock slew at TT               83.9 ps                     83.9 ps

The setup miss is new and is the patch's: ``u_config/slot_index[0]_reg``
into ``u_config/answer_data[0]_reg`` through the flag's read-back gates. The
stage had put every new gate at the middle of the unit's pins on the patch's
nets; for ``u_config`` that is about (95, 92) um, while ``answer_data[0]_reg``
and the gate that fed it sit at (42, 96) um, so the path gained two wires of
about 53 um (17.9 and 19.0 fF; 112 and 152 ps at SS). The 17 new slew pins
are in ``u_config`` (``capture_table_reg/QN`` and the loads of nets that the
patch carried out to its gates there) and one hold buffer. The stage now puts each new gate at the middle
of the cells it connects to, twenty passes so that a chain settles between
its ends, before legalization (commit 3e22f21). A run of that stage without
its route (``ECO_DETAILED_ROUTE=0``, scratch folder) took ``answer_data[0]``
out of the stage's list of worst paths on its estimated wires (-41.6 ps
before); the revision has not been built again with it.

Verdict line of that sign-off (2,594 s, ``-j 10``)::

   SIGNOFF FAIL kvg_top-eco1 (not signed off): 20 passed; failed: frozen, slack,
   clocks, electrical; open: goals; not applicable: antenna; not run: design,
   bench, coverage, mutants, gatesim, rebuilt, faults, record

``goals`` reads 22 cells added or moved (``eco_cells_added_or_moved=22``,
at most 200) and stays open on the workload figure, which only the bench group
measures. ``slack``, ``clocks`` and ``electrical`` had no pending rows of this
revision then; they are now listed. The layout picture is
``runs/kvg_top_eco1_routed.png``.

eco2's patch was derived on this eco1 final netlist (``make
build/kvg_top-eco2/eco.patch``): PASS in round 3, 157 cells, proven equal at
19,016 ports and cut points. It was not applied to a database.

eco1 built again, with the placement of new gates and a timing stage
---------------------------------------------------------------------

``make eco1`` ran again on the same base database (the repair of commit
db81b86) with the ECO stage of commit 3e22f21, which puts each new gate at the
middle of the cells it connects to. The patch was unchanged (its stamp held),
and the stage gave the same counts as before::

   [07:37:40] placed 21 new gates at the middle of the cells they connect to
   [07:37:40] patch: 22 new cells (0 ties), 1 spares used
   [07:38:02] 22 cells added, 0 moved, 1 spares used, 2 removed, 66 nets to route again
   [08:25:55] eco1 route: 0 DRC markers

The detailed route took 45 minutes at 8 threads (peak 30.4 GB), from 955
markers after its first pass through 144, 124 and 10 to none, with no pin
without access and no ruled clock net left open.

Sign-off of that build (``signoff run signoff/kvg_top.eco1.toml -j 12``,
stopped after its timing checks) moved the setup miss from -223.7 ps to
-21.1 ps at SS, still the patch's own path: ``u_config/slot_index[0]_reg`` to
``u_config/answer_data[24]_reg`` through the new gates ``eco1_553``,
``eco1_554`` and ``eco1_556``. The gates now sit beside their register, but
the path crosses ``u_slots`` on LVT cells and the new read-back gates add
three stages to it.

The ECO stage had no timing repair after its route, so a stage of its own now
follows it (``flow/kvg_top.eco_timing.tcl``, ``8_timing.odb``): an extraction
of the routed database in a session of its own, then SLVT swaps of the
combinational cells on every path under the setup margin (10 ps) at SS, and a
swap taken back where a hold path at FF through it falls under the hold
margin. A swap keeps every pin and outline, so no wire changes, and no
register or clock gate is swapped since they belong to the frozen clock tree.
A first version took only the paths through the patch. Its sign-off
(stopped after the timing checks) showed a base path at -9.0 ps,
``u_intake/head_data[0]_reg`` into the block table's ``wd_in``, that read
above +2.9 ps on the base: it passes no new cell, but the ECO's route redraws
wires beside the patch across the die. The stage therefore takes every path
under the margin and counts those through the patch:

.. code-block:: text

   [09:17:11] 22 new cells and 1 used spares in the patch
   setup_wns_ps -21.1
   [09:17:55] round 0: 133 paths under 10 ps, 4 through the patch, 47 cells swapped so far
   [09:18:08] round 3: 68 paths under 10 ps, 0 through the patch, 61 cells swapped so far
   [09:18:09] 61 cells swapped to SLVT, 0 taken back for hold at FF
   [09:18:12] 48 paths miss setup at SS on the ECO's own extraction, 0 through the patch, worst -12.9 ps

The stage's extraction read the patch's path at -21.1 ps, as sign-off did.
Against the base's sign-off:

.. code-block:: text

   figure                  base           eco1, stage of db81b86   eco1, stage of 3e22f21   and the timing stage
   setup WNS at SS         -12.9 ps (3)   -223.7 ps (64)           -21.1 ps (11)            -12.9 ps (2), the base's loop
   hold WNS at FF           -9.3 ps (4)     -8.9 ps (3)             -8.8 ps (3)              -8.8 ps (3), fill_data[492]
   slew pins over, SS        542             559                      542                      542
   port register skew, SS   58.3 ps         58.8 ps                  58.6 ps                  58.6 ps
   clock slew at TT         83.9 ps         83.9 ps                  83.9 ps                  83.9 ps

Verdict line of its sign-off (``signoff run signoff/kvg_top.eco1.toml -j 12``,
every check, 2,275 s)::

   SIGNOFF FAIL kvg_top-eco1 (not signed off): 26 passed; failed: goals, record;
   open: slack, clocks, electrical; not applicable: antenna, rebuilt, faults

Every check but these passes, the bench group, ``gatesim`` on the final
netlist, DRC on the command's draw, LVS, ``frozen`` and equivalence with the
patched RTL's synthesis among them. ``goals`` failed only on its pending
row (22 cells added and 0 moved against 200, and the workload figure within
its bound), which is now removed. ``record`` failed because
``runs/signoff.csv`` had no row for the revision; its figures were then
written by runs of the same configuration with ``--only`` and ``--record``
(bench, size and placement; slack, power, routing, exceptions and
constrained; frozen and goals), and the ECO sign-off target now records as a
level's does, as eco2's run below did. ``slack``, ``clocks`` and
``electrical`` are open on the base's own misses only. ``frozen`` counts 58
cells resized (the timing stage's swaps) and 216 nets rerouted. The layout
picture is ``runs/kvg_top_eco1_routed.png``.

eco2 on eco1's final database
-----------------------------

``make eco2`` derived the patch on eco1's final netlist of the timing stage
and proved it there (``eco_derive: eco2 PASS in round 3, 157 cells``), then
ran the ECO stage from eco1's final database and the extracted wires of
eco1's sign-off:

.. code-block:: text

   [09:40:03] placed 143 new gates at the middle of the cells they connect to
   [09:40:03] u_fill/eco2_evict_open_reg on clknet_leaf_67_clknet_tap_0, in the scan chain ahead of u_slots/beats\[6\]\[0\]_reg
   [09:40:03] patch: 144 new cells (0 ties), 13 spares used
   [ERROR RSZ-3006] Failed to insert buffer before loads for net top/eco2_net_27
   [09:40:27] repair_design stopped: RSZ-3006
   [09:40:31] 149 cells added, 0 moved, 13 spares used, 10 removed, 316 nets to route again
   [10:48:18] eco2 route: 0 DRC markers

The route waited 20 minutes for memory while eco1's sign-off ran, then took 48
minutes (2,103 markers after the first pass, then 287, 201, 25 and none). The
ECO timing stage then found the patch's paths far beyond what swaps can mend,
and stopped at its twentieth round with every one of the 2,000 paths it reads
still under the margin:

.. code-block:: text

   setup_wns_ps -1952.7
   [10:53:52] 2589 cells swapped to SLVT, 9 taken back for hold at FF
   [10:54:02] 2000 paths miss setup at SS on the ECO's own extraction, 1994 through the patch, worst -1472.7 ps

Sign-off (``signoff run signoff/kvg_top.eco2.toml -j 12 --record``) reads
setup -1,577.4 ps at SS (1,618 endpoints), -915.2 ps at TT and -576.3 ps at
FF, from ``u_config/capture_reg`` into ``u_fetch/fetch_kind[1]_reg``. The path
is the eviction acknowledge of the revision's RTL: the slot select of the
read-back (``capture ? capture_address : evict_slot``) feeds the slot manager's
32-way field mux, the acknowledge compares the selected slot's state and
counts, and the acknowledge then selects the fetch port's push kind, slot and
data in the same cycle. Before the timing stage it ran about 30 cells deep
from ``u_config`` through ``u_slots`` and back to ``u_fetch``, with 2.8 ns
of data delay at SS. Two causes add up:

- The ECO stage's slew repair stopped at its first net. A buffer cannot go in
  front of a held load (RSZ-3006), and the error ends ``repair_design``
  altogether, so the patch's high-fanout nets kept the patch's own drive (460
  to 528 ps of slew at SS on ``eco2_select_39`` and ``spare_33``). The stage
  now frees the held cells on the patch's nets for that repair, keeping clock
  gates, blocks and cells that drive a clock held (commit 8300975). A run
  of the stage without its route (``ECO_DETAILED_ROUTE=0``, scratch folder)
  then repaired 17 nets with 32 buffers and 10 resized cells (176 cells added,
  4 moved), and the path's arrival on the stage's estimate fell from 3,466 ps
  to 2,590 ps, still about 1.2 ns short. The same run for eco1 left its
  counts as they were (22 cells added, 0 moved, 66 nets to route, nothing to
  repair), so eco1's build stands for the stage as it is now, up to its
  route; eco2 has not been built again with it.
- The rest is the RTL: the acknowledge is one combinational cycle from the
  read-back select through the slot manager into the fetch port's push
  select. The revision needs a register in that path (the acknowledge from a
  registered "evicting slot free" a cycle later), which changes its RTL
  patch, its bench runs and mutants, and a new build. None of that was done.

eco2's sign-off is therefore open on a setup miss of its own, and the
revision is not done.

Verdict line of eco2's sign-off (every check, 2,712 s)::

   SIGNOFF FAIL kvg_top-eco2 (not signed off): 27 passed; failed: slack, clocks,
   electrical; not applicable: antenna, rebuilt, faults, record

Routing, LVS, DRC on the command's draw, ``frozen``, equivalence with the
patched RTL's synthesis, ``rtl``, IR drop (2.09 %), the bench group and the
gate-level run pass, and ``goals`` passes with 149 cells added and 0 moved
(``frozen`` also counts 2,519 cells resized, the timing stage's swaps, and
501 nets rerouted). ``slack``, ``clocks`` and ``electrical`` failed because
the revision had no pending rows then; they are now listed with the figures
above. Besides the setup miss, slew is over at 777 pins at SS (the base's 542
and the patch's unbuffered nets), ``u_config/eco2_select_39/Y`` is over its
capacitance limit (48.1 fF against 46.1 fF), hold is -9.8 ps at FF as on the
base, and the port register skew is 59.6 ps at SS. The layout picture is
``runs/kvg_top_eco2_routed.png``.

eco2 with a registered test of the evicting slot
------------------------------------------------

The acknowledge of the first eco2 build ran in one cycle from the read-back
slot select through the slot manager's 32-way field mux into the fetch port's
push select. Two new forms of the RTL patch were written and run here, each
with its bench and mutant runs.

The first (commit f81f7c7) made the read-back select a register of its own
(``field_slot``), loaded with a read's slot as it takes effect and with S
otherwise, and registered the test of S. Its bench runs passed (21 of 21) and
its mutants were caught (28 of 28), but its netlist patch did not suit the
database. Synthesis names the base's select bits after the port they drive
(``u_config/slot_index[k]_reg``), so the new register took those names and
paired with flops that sit behind the ``capture_address`` clock gate. With the
port renamed, the patch paired correctly and was proven, but at 221 cells
against the 200-cell goal, most of them a rebuilt read-back cone
(``eco_derive: eco2 PASS in round 5, 221 cells``). It was not built.

The second (commit fa0d471) keeps the shared select of the first build and
registers only the test (``evict_free``, one flop), so the acknowledge is
queued from edge E+3 on. Two mutants of an intermediate form of it survived,
because its capture-cycle term in the test and the answer term in the
acknowledge covered the same cycle, and the test's term was dropped before
the commit. Bench 21 of 21, mutants 27 of 27, and the patch was proven in
round 3 at 172 cells. ``make eco2`` then ran eco1's ECO stage again, since
its script had changed in commit 8300975, and the route gave a database
byte-identical to eco1's earlier one (``8_eco.odb`` md5 b8a0a542...), so eco1's
timing stage, final database and sign-off stand. The ECO stage of eco2:

.. code-block:: text

   [15:32:47] patch: 158 new cells (0 ties), 14 spares used
   [15:32:48] repair on the patch: 860 held cells freed on its nets, 2 nets reach a clock gate or block and keep their drive
   [INFO RSZ-0038] Inserted 43 buffers in 22 nets.
   [15:33:11] 201 cells added, 2 moved, 14 spares used, 15 removed, 394 nets to route again
   [16:12:22] eco2 route: 0 DRC markers

The slew repair now ran over the patch's nets (43 buffers, 8 resized cells),
and the route took 39 minutes to 0 markers. The ECO timing stage read setup
-559.3 ps before its swaps and -377.1 ps after them, with 2,330 cells swapped
to SLVT over 12 rounds and every one of the 2,000 paths it reads still under
its margin.

Sign-off (``signoff run signoff/kvg_top.eco2.toml -j 12 --record``):


.. code-block:: text

   SIGNOFF FAIL kvg_top-eco2 (not signed off): 26 passed; failed: goals; open:
   slack, clocks, electrical; not applicable: antenna, rebuilt, faults, record

It ran every check in 1,751 s. Routing, LVS, DRC on the command's draw,
``frozen``, equivalence with the patched RTL's synthesis, ``rtl``, IR drop, the
bench group, mutants and the gate-level run pass. ``goals`` fails at 203 cells
added or moved against 200. ``slack``, ``clocks`` and ``electrical`` are open
on the rows of the first build, and their figures are now these.

Setup misses at SS by -459.3 ps (1,436 endpoints), at TT by -95.8 ps and at
FF by -12.9 ps. The worst paths read:

.. code-block:: text

   -459.3 ps  u_park/entry_valid[1]_reg -> u_fetch/fetch_kind[1]_reg  (page fetch, acknowledge, push select)
   -299.6 ps  u_config/capture_reg -> u_config/eco2_evict_free_reg     (select, field mux, test)
   -154.6 ps  u_config/capture_reg -> u_config/answer_data[24]_reg     (read-back through the new select)
   -117.4 ps  u_park/entry_valid[1]_reg -> u_park/entry_group[7][28]_reg (parking full, allocation)

Three causes are visible in these paths. The acknowledge waits for
``page_fetch``, so the allocation's path into the fetch port gains the
acknowledge's gates and its 11-load net. The test of S still starts at the
select mux, whose select, ``capture``, reaches it through two buffers of 55
and 14 loads (270 ps at SS), and then runs the 32-way field mux and an 11-bit
compare of patch cells. The same select costs the read-back about 150 ps.
Slew is over at 582 pins at SS (the base's 542 and 40 on the patch's nets),
and the ECO adds 203 cells (201 new and 2 moved) against the goal of 200.

eco2 with the idle bit of the evicting slot
-------------------------------------------

The third form (commit 43d8c44) takes the test of S from the slot manager's
idle bits, which allocation already uses: ``evict_free`` registers
``slot_idle[S]``, a 32-way select of one bit by a register, and the read-back
select is left as in the base. The acknowledge goes ahead of page fetches, and
translation holds back an allocation in its cycle. Bench 21 of 21, mutants 27
of 27 (one pattern had to follow the split line of ``allocation_ready``), and
the patch was proven in round 5 at 196 cells. ``make eco2`` on eco1's final
database:

.. code-block:: text

   [17:01:26] patch: 184 new cells (0 ties), 12 spares used
   [17:01:44] 218 cells added, 1 moved, 12 spares used, 12 removed, 403 nets to route again
   [17:39:01] eco2 route: 0 DRC markers

The route took 35 minutes. The ECO timing stage read -613.8 ps before its
swaps and -508.9 ps after them (2,015 cells swapped). A partial sign-off
(``--only parasitics,slack,clocks,electrical,frozen,equiv,goals``, its own
folder) reads:

.. code-block:: text

   SIGNOFF PARTIAL kvg_top-eco2 (not signed off): 3 passed; open: slack,
   clocks, electrical, goals

   setup at SS   -556.1 ps, 1,993 endpoints (u_fetch/count[2]_reg -> u_fetch/fetch_kind[1]_reg)
   setup at TT   -178.7 ps, 96 endpoints
   hold at FF      -9.3 ps, 4 endpoints, as the base (fill_data[492])
   slew at SS     546 pins over, as the base's 542 and 4 more
   port skew      58.9 ps at SS, as the base
   goals          219 cells added or moved against 200
   equiv, frozen  pass

The capture-driven select and the read-back penalty are gone, and slew is
back to the base's pins but 4. The new worst path is the one that the
acknowledge's place ahead of page fetches made: the fetch port's count and
full flag run through the packet logic (``execute``) into the acknowledge,
and from there through translation's allocation back into the fetch port's
word select, across three units. The acknowledge must therefore take
registers only where translation and the packet logic read it. Next in line
are the release's clear of each slot's ready bit behind the reset register's
net (``u_reset/unit_rst_n_reg`` into ``u_slots/state[10][1]_reg``, -133.0 ps),
which the timing stage did not reach, since the 2,000 paths it reads were all
of the first kind.

The fourth form follows from that: ``evict_ready`` (the acknowledge is due)
takes registers only, the acknowledge is ``evict_ready`` and a free port, and
both the packet logic and translation wait for ``evict_ready``, as the next
section describes.

eco2 with the acknowledge due from registers
--------------------------------------------

The fourth form (commit 42e80af) splits the acknowledge. ``evict_ready``, the
acknowledge being due, takes only ``evict_valid``, ``evict_free``,
``capture`` and ``answer_valid``, which are all registers. The acknowledge is
``evict_ready`` with room on the fetch port. The packet logic (``execute``) and
translation's allocation both wait for ``evict_ready``, so the acknowledge
never meets a page fetch or a read's reserved room, and the port's full flag
passes one gate to it. Bench 21 of 21, mutants 27 of 27, and the patch was
proven in round 5 at 201 cells. ``make eco2`` on eco1's final database:

.. code-block:: text

   [18:00:10] patch: 191 new cells (0 ties), 10 spares used
   [INFO RSZ-0038] Inserted 21 buffers in 11 nets.
   [18:00:27] 212 cells added, 1 moved, 10 spares used, 12 removed, 398 nets to route again
   [18:35:23] eco2 route: 0 DRC markers

The route took 33 minutes. The ECO timing stage read -407.7 ps before its
swaps and -268.7 ps after them (1,870 cells swapped). The fetch port's paths
are gone from the top of its report. The worst path is now the release's clear
of a slot's ready bit, which the third build showed at -133 ps behind its
other misses:

.. code-block:: text

   -268.7 ps  u_reset/unit_rst_n_reg -> u_slots/state[8][1]_reg
              the reset register's net, then 360 ps of wire (wire22802, BUFx16f)
              to the patch's NAND2 in u_slots with 20 loads, then OR5 and AND2

A partial sign-off (the same checks as for the third build, its own folder,
529 s) reads:

.. code-block:: text

   SIGNOFF PARTIAL kvg_top-eco2 (not signed off): 3 passed; open: slack,
   clocks, electrical, goals

   setup at SS   -286.9 ps, 1,416 endpoints (u_fill/evict_valid_reg -> u_fetch/fetch_kind[1]_reg)
   setup at TT    -99.6 ps, 27 endpoints (u_reset/unit_rst_n_reg -> u_slots/state[8][1]_reg)
   setup at FF     -5.4 ps, 3 endpoints, the same path
   hold at FF      -9.0 ps, 3 endpoints, as the base (fill_data[492])
   slew at SS     546 pins over, as the third build
   port skew      59.8 ps at SS, as the base
   goals          213 cells added or moved against 200
   equiv, frozen  pass

Sign-off's worst path at SS runs from the fill port's ``evict_valid`` register
through ``evict_ready`` and the acknowledge into the fetch port's word select,
across the die from the fill port's column to the fetch port, and the
release's clear follows it. The ECO adds 213 cells against the goal of 200,
with 21 buffers from the slew repair. The release's clear is next: its
patch cells in the slot manager sit far from the reset register's net that
they share with the base's next-state logic, and the release term could come
from a register. The cell count needs the patch to shrink by about 15 cells
or the repair to size rather than buffer. The layout picture
``runs/kvg_top_eco2_routed.png`` is of this build.

Hand-off views
--------------

``make views-kvg_part views-kvg_top`` wrote the base views of both levels
from their final databases and sign-off extractions, and ``make
views-kvg_top-eco2`` those of eco2, each Liberty view in a session of its
own. Each set was read back at SS, TT and FF in the functional mode and at SS
in shift mode, with every loaded driver's parasitics: 4 of 4 pass at each
level and revision. The first base run read back stale files (the netlist and
SPEF of an earlier layout, 4,200 loaded drivers without parasitics), because
make had been given the final database as old (``-o``) and so kept the views
that depend on it; with those files removed and make run without that flag,
the views were written again from the current database and passed. Worst
slack as the views read back (the timing views' own arcs, without sign-off's
OCV):

.. code-block:: text

   view set        setup SS     hold FF
   kvg_top          -12.9 ps    -19.0 ps
   kvg_top-eco2   -1577.4 ps    -19.3 ps

Own checks of the revisions
---------------------------

``make eco-checks-eco2``, and the same checks run one by one for eco1, on the
final databases above (the target's scan, partition and timeout settings had
been empty, and its RTL list broken over lines, until commit da46cd4):

.. code-block:: text

   check                  eco1                                  eco2
   scan shift             20 of 20 chains pass (624 s)          20 of 20 chains pass (685 s)
   four-state run         XCHECK PASS                           XCHECK PASS
   SLVT share             top 7.98 %, unit 2.84 %               top 13.48 %, unit 4.73 %
   flat timing, SS        setup -12.9 ps (2), hold -4.8 ps      setup -1,577.4 ps (1,618), hold -8.5 ps
   flat timing, FF        setup +131.7 ps, hold -24.5 ps        setup -576.3 ps, hold -24.1 ps

Flat timing fails on eco1 as on the base (the distributor's loop at SS and
``out3_ready`` into ``u_part3`` at FF), and on eco2 also on its own setup
miss.

The revisions' own tests in their sign-off benches
--------------------------------------------------

Every sign-off of eco1 and eco2 above ran the base's twelve bench runs only,
since the command takes at most twelve runs and the revisions' design files
listed those. Their bench, coverage, mutant and gate-level items therefore
never drove an eviction, a release or the pending-fill flag. With the bench's
list form (commit 686f642) each revision's own tests run after a base run of
the same entry (eco1 ``fill_errors,pending``; eco2 ``duplicates,evict_queued``,
``miss,evict_filling``, ``config,evict_pointer``, ``backpressure,evict_races``,
``fill_errors,pending``, ``latency,evict_port``, ``invalid,evict_release_race``,
``random,evict_random`` twice). The own tests now run on the entry's seed,
not on their own (pending 21 to 7, the eviction tests 31 to 38 to the seeds of
their base runs). The two ``random,evict_random`` entries took 86 and 98
evictions, each acknowledged and released.

``signoff run signoff/kvg_top.REV.toml -j 3 --only
design,bench,coverage,mutants`` on the patched copies (``make eco-sim``),
each in its own folder, and the base's function checks beside them:

.. code-block:: text

   check        kvg_top-base           kvg_top-eco1           kvg_top-eco2
   bench        15 of 15 items         15 of 15 items         15 of 15 items
   lines        100 % (757)            100 % (763)            100 % (775)
   branches     99.6 % (250 of 251)    99.6 % (253 of 254)    99.6 % (256 of 257)
   mutants      28 of 30, 19 of 20     28 of 30, 19 of 20     28 of 30, 19 of 20
   verdict      SIGNOFF PARTIAL, 5 passed (lock included); 4 passed each

The uncovered branch is the window's ``else`` at line 437 in each. The
survivors are the three the README lists (reset pipe ``settle``, window row
use, slot manager ``pointer_taken_q``). The one mutant drawn in eco2's own
logic (``~evict_open`` inverted in ``u_fill.evict_take``) was caught by the
``fill_errors,pending`` entry. The list form was seen to fail: an unknown name
anywhere in the list, an empty name, and a later test broken in a scratch copy
(``pending`` expecting ``PENDING_SEEN`` set) each gave BENCH FAIL. The
gate-level item with these runs has not been run on either revision's final
netlist: this record's machine had no eco1 or eco2 layout.
