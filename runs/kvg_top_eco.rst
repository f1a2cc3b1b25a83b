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
     - see below
     -
     -
     -
     -
     -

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
