ECO revisions on the routed top
===============================

``make eco1`` and ``make eco2`` build each revision on the previous one's
final database (``mk/eco_flow.mk``). Each revision runs in three steps:

1. ``flow/eco_patch.py`` derives the gate-level patch from the revision's
   synthesis (``make eco-synth REV=...``) and the previous final netlist,
   both read as Yosys JSON (``flow/eco_json.tcl``).
2. ``flow/kvg_top.eco.tcl`` applies the patch to the database with spare
   cells where one lies within reach, legalizes the new cells with every
   other cell locked, and routes the changed nets again.
3. ``flow/finish.tcl`` writes ``final.odb``, ``final.def``, ``final.v`` and
   ``final.gds`` under ``build/kvg_top-<rev>/``.

Each revision is signed off with its own variant, ``signoff/kvg_top.eco1.toml``
or ``signoff/kvg_top.eco2.toml``, with make ``eco-signoff``.

How the patch is found
----------------------

No tool computes the patch. The script pairs every register of the new
synthesis with one of the database. Registers of units whose synthesis did
not change keep their names. The others are paired by their states over a
random run of 160 cycles from reset, with ``fill_op[1]`` held low so that no
eviction starts, and then by their next state under random register states
(65,536 at once). Every register input, clock gate enable, macro input and
output port is then compared between the two netlists. Where a value differs,
the new synthesis's fan-in cone is copied into the database until it meets a
net with the same value there. For eco2 the nets between units, and nets
inside units whose value differs only in a few states, are taken over first,
so that the copy stops at the changed control nets. Each register of the
database then takes its name in the new synthesis, since sign-off's
equivalence check pairs registers by name.

The base synthesis and the revisions' synthesis number their cells
differently even in units whose RTL did not change (``u_slots`` in eco1), so
pairing by name alone was not possible.

Runs
----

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

What is open
------------

- The detailed route of the changed nets, so routing, DRC and LVS of both
  revisions are not judged. Neither revision's full sign-off has run.
- eco2's patch is over the goal, and its equivalence has not been checked.
- The frozen clock tree and the cell count against the renamed registers,
  until the synthesis keeps register names.
- The bench of the revisions still lacks its patch, so ``bench`` judges the
  patched RTL with the base testbench.
