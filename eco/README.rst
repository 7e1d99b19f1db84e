Clock gate ECO
==============

In release 1.1 every clock gate (``cda_clock_gate``, cell ``sg13g2_slgcp_1``)
takes its test enable from ``scan_mode``. In scan capture ``scan_mode`` is
high, so every gate is held open and the logic of its enable cannot be
tested. The ECO moves the test enable of every gate to ``scan_en``. A gate is
then open while the chains shift and follows its enable in capture. In
operation both inputs are low, so the function does not change.

The RTL of release 1.1 (``rtl/``, frozen at ``04cb784``) and the flow's
stage scripts stay as they are, so ``make`` still rebuilds the 1.1 database
(its final DEF has the same SHA-256 as before the ECO was added). The views'
rules in ``flow/route.mk`` gained one setting, ``VIEW_CONSTRAINTS``, so that
the ECO's views can take its patched SDC. The ECO's
changes are patches in this folder, which make applies to a copy under
``build/eco/src``.

RTL patch
---------

``rtl.patch`` changes twelve files of ``rtl/``:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``cda.sv``
     - the six branch gates take ``scan_en``; the units below get
       ``scan_en`` in place of ``scan_mode``; ``scan_en`` and ``scan_mode``
       leave the block of ports that lint may find unread, since both are
       now read
   * - ``cda_accumulator.sv``, ``cda_cordic.sv``, ``cda_corner_turn.sv``,
       ``cda_decision.sv``, ``cda_divider.sv``, ``cda_fwht.sv``,
       ``cda_reconstruct.sv``, ``cda_result_out.sv``, ``cda_sample_in.sv``,
       ``cda_search.sv``, ``cda_sequencer.sv``
     - the ``scan_mode`` input, which served only the unit's gates, becomes
       ``scan_en``, and every gate takes it; ``cda_decision`` passes it on to
       the CORDIC and the divider

Both reset synchronizers keep ``scan_mode``, which hands the reset straight to
the flops in test. In all, 67 gate instances of the source (188 gate cells at
16 lanes) move to ``scan_en``. After the patch no ``test_enable (scan_mode)``
is left, every unit reads its ``scan_en``, and Verilator's lint of the whole
design (``-Wall``) gives the same warnings as on ``rtl/``.

The testbench instantiates ``cda``, whose ports do not change, so it runs on
the copy as it is. The unit benches in ``tests/unit`` connect ``scan_mode`` to
the units and run on ``rtl/`` only.

Patched copy and synthesis
--------------------------

``patch.mk`` holds the targets. Run them from the top of the repository:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco-src``
     - copies ``rtl/``, ``constraints/`` and ``design.json`` to
       ``build/eco/src`` and applies every ``eco/*.patch`` in name order, each
       with ``patch -p1`` inside the copy and no fuzz. The copy's
       ``design.json`` names the patched RTL (``build/eco/src/rtl/...``) and
       keeps the bench, data and all else as in ``design.json``
   * - ``make eco-synth``
     - synthesizes the patched RTL as the main flow synthesizes ``rtl/``
       (same script, ``LANES``, technology set-up and ``func.sdc``, the
       copy's) into ``build/eco/synth/cda.v``. This netlist is the ECO
       sign-off's ``files.synth``
   * - ``make eco-equiv``
     - the equivalence proof below
   * - ``make eco-equiv-bad``
     - the same proof on a planted fault, which must find it

Both build steps are stamped by content (``scripts/stamp.sh``). The copy is
redone when a file of ``rtl/`` or ``constraints/``, ``design.json`` or a patch
changes, and the synthesis when the patched RTL, the script, the SDC or
``LANES`` does. The copy is built beside its place and moved there only once
every patch has applied, so a patch that fails leaves no copy behind.

For other make files the targets set ``ECO_SRC``, ``ECO_PATCHES``,
``ECO_RTL``, ``ECO_DESIGN``, ``ECO_SDC``, ``ECO_SYNTH`` and ``ECO_NETLIST``.

Synthesis of the patched RTL compared with that of ``rtl/`` (16 lanes, slow
corner, estimates before layout):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - patched
   * - cells
     - 86,475
     - 87,685
   * - registers
     - 14,319
     - 14,319
   * - cell area (um2)
     - 2,441,112
     - 2,449,644
   * - estimated slack at 8.68 ns
     - +0.03 ns
     - +0.02 ns

The 1,210 extra cells are spread over every unit (the top and
``cda_decision`` most) and come from synthesis taking other choices, not from
the patch itself, which only rewires the gates' test pins.

Equivalence with release 1.1
----------------------------

The equivalence checker takes only a netlist as the second design, so the two
RTLs are not compared directly. ``make eco-equiv`` instead proves the
synthesized netlist against both, with the reference of each RTL written by
synthesis:

.. list-table::
   :header-rows: 1

   * - proof
     - reference
     - held inputs
   * - ``patched``
     - the patched RTL in ``build/eco/src/rtl``
     - none: ``scan_en`` and ``scan_mode`` are free
   * - ``frozen``
     - the frozen RTL in ``rtl/``
     - ``scan_en`` and ``scan_mode`` at 0

Both run with the two clocks, both resets held for three clocks, registers
free, the synthesis stages as hints, an x of the RTL taken as any value, and
the macros compared at their pins. The target passes only when both end
equivalent with exit 0. A difference, an undecided proof or a time-out
(budget 900 s, cut at 1,200 s) fails it.

Together they show that from a reset the patched and the frozen RTL give the
same outputs and macro pins in operation, and that the netlist carries the
patch in test modes too. This rests on:

* the reference writer's reading of both RTLs, whose 17 open values (x) may
  take any value in the proof;
* the reset, without which no relation between the registers is found;
* the macros, which are compared at their pins and not inside;
* ``rtl/`` being the frozen RTL, as the sign-off lock holds it.

Not proved: glitches on the gated clocks and resets and the clock domain
crossings, which the proofs do not look for, timing, the behaviour of the
gates in capture, which is left to the scan tests, and the layout.

``make eco-equiv-bad`` copies the patched RTL and gives the capture branch
gate (``u_capture_gate`` in ``cda.sv``) ``~scan_en`` as its test enable, so
that it stays open in operation. It synthesizes the copy and runs the same
proofs. It passes only when the ``patched`` proof holds and the ``frozen`` one
reports a difference at a capture macro's clock pin. A first choice of fault,
the result FIFO entry gates on ``~scan_en``, left the ``frozen`` proof
undecided after 792 s. The FIFO takes words only while results stream out,
after a whole slot, which is too deep for the search. The target failed then,
as it must.

Results
-------

Run on ``04cb784`` with ``rtl.patch`` and ``constraints.patch``, four threads
for each tool:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - wall time
   * - ``eco-src``
     - both patches apply, 24 RTL files named
     - under 1 s
   * - ``eco-synth``
     - 87,685 cells, 170 s of CPU, 1.1 GB
     - 76 s
   * - ``eco-equiv``
     - ``patched`` and ``frozen`` EQUIVALENT, exit 0. Each compares 2,843
       points: 83 outputs, 2,196 macro pins and 564 further points (as many
       as three pins on each of the 188 gate cells). The RTL holds 14,530
       registers and gate latches, the netlist 14,507
     - 31 s and 31 s, 63 s in all, 1.9 GB
   * - ``eco-equiv-bad``
     - ``patched`` EQUIVALENT; ``frozen`` NOT-EQUIVALENT, exit 1, at
       ``u_capture.g_bank[0].u_bank.u_macro.A_CLK`` in the second frame, as
       required
     - 273 s (synthesis 75 s, proofs 31 s and 169 s)

To see that the ``patched`` proof looks at the test enables, the same script
was also run once by hand on the 1.1 netlist (``build/flow/synth/cda.v``).
Its ``frozen`` proof is equivalent (32 s), and its ``patched`` proof finds a
difference at the same capture macro clock (183 s), where the 1.1 gate opens
on ``scan_mode``.
Layout change
-------------

The ECO runs on release 1.1's routed database (``build/route/final.odb``,
from ``make gds``) and writes ``build/eco/route/``, laid out as
``build/route/`` is. ``make eco`` runs these stages:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - extraction
     - ``scripts/views_extract.tcl``
     - the 1.1 layout at nominal, scaled by 1.12 and 0.88 as the sign-off
       takes its slow and fast RC
   * - edit
     - ``eco/edit.tcl``
     - finds the clock gates (``sg13g2_slgcp_1``) and their test pins
       (``SCE``), walks the ``scan_mode`` and ``scan_en`` buffer trees,
       chooses the pins to move and the ``scan_en`` nets that take them,
       moves them, and takes the wires off the touched nets
   * - route
     - ``eco/route.tcl``
     - in a scratch session from the edited DEF, turns every other net into
       fixed special wiring, routes the touched nets globally and in
       detail, and writes their wiring
   * - splice
     - ``eco/splice.py``
     - puts the touched nets' new wiring into the edited DEF and checks
       that every other net is as it was
   * - finish
     - ``eco/finish.tcl``
     - checks antennas, placement, constraints, macros and supplies, and
       writes the database, DEF and netlist
   * - GDS
     - ``flow/merge_gds.py``
     - merges the cells' and SRAMs' layouts, as the main flow does

The edit moves as few pins as it can. Where a net of the ``scan_mode`` tree
feeds only gate test pins, the buffer or inverter that drives it moves as a
whole onto a ``scan_en`` net of the same polarity, so several gates move
with one added load. The other gate pins move one by one. A ``scan_en`` net
takes a pin only while it stays within the kit's fanout limit of 8, and only
if its slew at the sign-off's slow RC is under 1.0 ns and its load under
0.15 pF, well inside the Liberty limits of 2.5 ns and 0.3 pF, since the
added pin also adds wire. Each pin goes to the nearest such net. The edit
writes ``touched_pins.txt`` (pin, old net, new net, gate pins carried,
distance) and ``touched_nets.txt``, whose length is the bound of the
sign-off's ``nets_rerouted`` goal.

The router moves neighbouring wires and clock trunks when it routes a
whole block again, whatever their wire type, so the route stage routes the
touched nets alone, against every other net held as fixed metal. Antennas
are mended with metal jumpers, and the stage fails if a cell appears.

``make eco-checks`` runs the checks of the ECO layout:
``eco/compare.py`` (the outline, rows, cells, fill, pins, the whole supply
grid and every net outside the touched list are those of 1.1), the own
checks of 1.1 on the ECO netlist and database, the scan capture run and its
failing run on the 1.1 netlist, the equivalence proofs above, and
``eco-report``, which times both layouts in both modes at both corners with
the ECO's constraints and writes the ``scan_en`` tree's figures and the
gates' test pin slack by class. ``make eco-compare-bad`` shows the
comparison refusing a touched net left off its list and a moved fill cell,
and ``make eco-test-pins-bad`` shows the test pin query failing on the 1.1
database, where all 188 pins are on ``scan_mode``.

Timing
------

``constraints.patch`` takes the case analysis off ``scan_en`` in shift mode.
``scan_en`` is then an input on the shift clock with the 18 ns scan port
budget, timed to the 14,319 scan pins and the 188 gate test pins, and the
capture paths are timed at 25 MHz with it. Both locked modes stay as they
are, so no script of its own measures the arrivals.

Views
-----

``make eco-views`` builds the hand-off views from the ECO database by the
main flow's rules, with ``ROUTE``, ``VIEWS`` and ``VIEW_CONSTRAINTS`` set to
the ECO's folders. ``make eco-views-check`` runs the views checks on them
against the ECO's sign-off slack, and ``eco/compare_lef.py`` compares the
abstract with that of 1.1 (``make eco-lef-bad`` shows it refusing a changed
pin shape).

``make eco-signoff``, which ``make signoff`` calls last, runs the ECO's
whole sign-off, ``eco-checks`` and ``eco-views-check``. The record of the
ECO's runs is ``runs/eco_1_2.rst``.
