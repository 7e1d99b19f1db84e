Frame alignment ECO
===================

Release 3.2 is the routed release 3.1 with one functional fix, made in metal
and vias alone. Up to 3.1 a ring node takes the first byte after a ring reset
as a head, so the tail of a frame that the reset cut can be executed as a
frame of its own (design review row M4). After the fix a node takes a head
only after it has seen ``ring_in_valid`` low on a ``ring_clk`` edge, edges in
reset included, and drops the rest of a cut frame. The specification derives
the rule and its release edge by edge ("Frame alignment after a ring
reset").

The scripts in this folder and ``signoff/cda_eco.toml`` run at commit
``55b6bb4`` (release 3.2), where ``make eco`` and ``make eco-signoff`` build
and sign off the ECO layout. From release 3.3 on, ``rtl/`` holds the frame
alignment and the layout is built from it, so the Makefile no longer
includes ``eco.mk`` and ``patch.mk`` and CI runs none of them.

At ``55b6bb4``, ``rtl/`` is the 3.1 RTL, and no flow script of the base
changes, so ``make gds`` builds the 3.1 layout, whose final DEF must have
the SHA-256 of release 3.1 before the ECO starts. The change is
``rtl.patch``, which make applies to a copy under ``build/eco/src``.

RTL patch
---------

``rtl.patch`` changes ``cda_ring_node.sv`` alone. It adds the flag
``frame_aligned_q``, which has no reset, with the next value
``!ring_in_valid || (frame_aligned_q && ring_rst_n)``, and ANDs the
registered valid with it (``in_valid``). ``in_valid`` takes the place of
``in_valid_q`` in the head decode, the byte counter, the output valid and
the output data's load enable. The AND sits on the registered valid rather
than on the head decode because synthesis merged the head decode into the
byte counter's next state (``runs/reading_3_1_ring_node.rst``). A dropped
byte then looks to every port like an idle cycle.

Patched copy
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-src``
     - copies ``rtl/``, ``constraints/`` and ``design.json`` to
       ``build/eco/src`` and applies every ``eco/*.patch`` with no fuzz.
       ``design_copy.py`` points the copy's ``design.json`` at the patched
       RTL and sets the bench define ``RING_FRAME_ALIGN``, which adds the
       cut-frame cases to the ``ring_reset`` run. Those cases fail on
       ``rtl/``, so the base bench never compiles them
   * - ``make eco-synth``
     - synthesizes the patched RTL as the main flow synthesizes ``rtl/``,
       into ``build/eco/synth/cda.v``, which the equivalence proofs take
   * - ``make eco-patched-31``
     - applies the patch to the 3.1 synthesis netlist with
       ``synth_patch.py`` (the flag, the AND and the three moved loads,
       named as in the layout), into ``build/eco/synth/cda_31_patched.v``,
       the ECO sign-off's ``files.synth``. A fresh synthesis of the patched
       RTL draws the decision and reconstruction units anew, and sign-off's
       equiv check left 199 of their multiplier registers undecided against
       it; against this netlist, which the layout implements cell for cell
       outside the spares, it passes

Layout change
-------------

``make eco`` runs these stages on release 3.1's routed database and writes
``build/eco/route/``, laid out as ``build/route/`` is:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - base
     - ``eco.mk``
     - checks the SHA-256 of ``build/route/final.def`` against release 3.1's
   * - edit
     - ``edit.tcl``, ``nets.tcl``
     - finds the registered valid and its loads, the ``ring_in_valid`` net
       behind its port buffer, the node's ring reset tree and the
       ``ring_clk`` tree, ranks the complete spare clusters by the sum of
       their distances to the input stage, to the nearest ``ring_clk`` leaf
       under eight sinks and to the nearest ring reset leaf with its free
       load, wires the flag and the AND from the best one, and takes the
       wires off the touched nets
   * - route
     - ``route.tcl``
     - in a scratch session from the edited DEF, holds every other net as
       fixed special wiring, routes the touched nets on Metal1 to Metal5
       with their own rules (the reset leaf keeps its spacing rule), mends
       antennas with jumpers only, and fails if a cell appears
   * - splice
     - ``splice.py``
     - puts the touched nets' new wiring into the edited DEF and checks
       that the cells and every other net are as in 3.1
   * - finish
     - ``finish.tcl``
     - checks antennas, placement, constraints, macros and supplies, writes
       the database, DEF and netlist, and times both modes on the flow's
       extraction
   * - GDS
     - ``flow/merge_gds.py``
     - merges the cells' and SRAMs' layouts, as the main flow does

The flag needs seven spare cells of one cluster:

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - ``flop``
     - D from ``nand_1``, CLK on a ``ring_clk`` leaf, RESET_B from ``nor_1``
     - ``eco_frame_aligned``
   * - ``nand_0``
     - the flag, a ring reset tree leaf
     - ``eco_frame_hold_n``
   * - ``nand_1``
     - ``ring_in_valid`` behind its port buffer, ``eco_frame_hold_n``
     - ``eco_frame_aligned_next``
   * - ``inv_1``
     - the registered valid
     - ``eco_in_valid_n``
   * - ``inv_0``
     - the flag
     - ``eco_frame_aligned_n``
   * - ``nor_0``
     - ``eco_in_valid_n``, ``eco_frame_aligned_n``
     - ``eco_in_valid``, which takes the registered valid's three
       functional loads
   * - ``nor_1``
     - both inputs left on their tie net
     - ``eco_flag_reset_off``, a constant 1 that holds the flop's reset off

Every input that carries a signal leaves its tie net. ``nor_1`` keeps its
inputs tied low on purpose, since its output is the constant that the flag's
reset pin needs. The registered valid's scan input load stays on the
registered valid, so the chains do not change. The spare flop is not a scan
flop and is on no chain.

``edit.tcl`` writes ``edit.rpt`` (the reading, the ranking and every
connection), ``touched_nets.txt``, whose length is the bound of the
sign-off's ``nets_rerouted`` goal, ``used_spares.txt`` and
``used_tree_loads.txt``, which the spare check and the tree report take as
the exact list of what the ECO may use.

Checks
------

``make eco-signoff``, which ``make signoff`` calls after the 3.1 sign-off,
runs the ECO's own sign-off (``signoff/cda_eco.toml``), ``eco-checks`` and
``eco-views-check``. ``eco-checks`` runs, each to its end:

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - ``compare``, ``eco-compare-bad``
     - outline, rows, cells, fill, pins, the whole supply grid and every net
       outside the touched list equal 3.1's; refuses a touched net left off
       the list and a moved fill cell
   * - own checks
     - scan shift, four-state, idle ratio, port-register skew and
       utilization, no withdrawn macro, scan capture and its failing run,
       test pins and their failing run, the tree report's failing run, all
       on the ECO netlist and database
   * - ``eco-spare-check``, ``eco-spare-check-bad``
     - every spare but the listed ones tied, open, off chains and clocks;
       refuses the list with one used spare left out
   * - ``eco-tree-report``
     - the four trees at both corners in both modes, with the ECO's one
       added reset load the only one allowed on a buffer's free load
   * - ``eco-coupling-check``
     - the router's coupling estimate on the final layout flags no net
   * - ``eco-lib-revisions``
     - setup and hold on both cell library revisions
   * - ``eco-equiv``, ``eco-equiv-bad``
     - three proofs: the fresh synthesis of the patched RTL equals that RTL;
       the ECO's final netlist (without ``scan_out``) equals that synthesis;
       and a copy of the ECO netlist with the flag's flop taken out and its
       output tied to 1 equals the 3.1 netlist. The last two refuse a copy
       with the port tap and the registered valid swapped in the ECO's
       wiring, while the first, which does not read that copy, holds
   * - ``eco-report``
     - setup and hold of the touched paths, the flag's clock slew and the
       ``ring_in_valid`` port at both corners in both modes, on both layouts

``eco-views-check`` builds the hand-off views from the ECO database, runs
the views checks on them and compares the abstract with 3.1's.

The record of the ECO's runs is ``runs/release_3_2.rst``.
