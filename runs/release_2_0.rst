Release 2.0
===========

Release 2.0 is commit ``95c99ad``. It is a full mask set of the same block:
the test enable change of release 1.2 folded into the RTL, designed trees
for the resets and the test enables, and spare cells, on the die, pins and
macro placement of release 1.2.

The commit was cloned beside the project folder, ``build/`` was linked to
an empty folder, and ``make signoff SIGNOFF_OPTIONS=--record`` built every
result from the committed files: synthesis, the flow to a merged GDS, the
hand-off views, the whole ``signoff run signoff/cda.toml``, the own checks
and the views checks. The whole sign-off gave SIGNOFF PASS; the own checks failed only in ``tree-report-bad`` and the views checks only in ``views-session``, two faults of the checks (below). The final DEF has the same SHA-256
(``159829b6...``) as the layout built in the project folder from the same
scripts, from which the pictures and the figures of the runs below come.

Trees
-----

The first layout with the tree stage (``00d5d10``) met sign-off's slack and
electrical checks (setup +0.256 ns, hold +0.077 ns), but the tree report
failed on ``scan_en``:

.. code-block:: text

   trees: scan_en    slow shift: 5 levels, 2421 buffers, 14507 loads, ... worst slew 1.678 ns, arrival 3.436 to 25.180 ns
   FAIL: scan_en has a slew of 1.678 ns at u_result_gate.u_cell/SCE

The leaf that drove ``u_result_gate`` also drove ``u_decide_gate`` and the
sequencer's slot gate, over 1,200 um. At the tree stage the six branch gates
stood together near the middle of the die, where global placement had put
them; the clock tree builder then moved each gate to the centre of its
registers, over 1,000 um for some. Every gate within 100 um of that centre
after the tree, 166 gates more than 100 um from it before, showed the cause.
The tree stage now moves each clock gate to the centre of its registers
before it groups the ``scan_en`` loads.

The next runs put the spares in and showed a second cause. Area recovery in
the repair steps had taken the strong reset buffers back to small ones
(after the clock tree the core reset tree held 5 ``sg13g2_buf_16`` of the 51
built above its leaves), its worst slew rose to 0.86 ns, and the router's
coupling estimate flagged up to 15 reset nets at up to 0.76 of the supply
(``RSZ-9971``). The reset levels above the leaves, ``scan_mode`` and the two
top levels of ``scan_en`` are now held at their built sizes, every net of the
reset and ``scan_mode`` trees is routed at double spacing, and a sizing pass
on the extracted wires of the routed repair steps up any tree buffer whose
loads see more than 0.8 ns. A stage-stamp fault hid the first of these
changes for one run: the placed stage was stamped on the tree stage's DEF,
which carries no hold marks, so it was not redone; it is now stamped on the
database. The design review's row V7 then moved the raw resets onto short
trees of their own, since the synchronizers now sit mid-core. One net is
still flagged before routing, the raw core reset's root at 0.68 of the
supply; no noise check is part of sign-off.

Tree report on the release layout (``make tree-report``), slow corner, with
1.2's layout read by the same script for comparison:

.. code-block:: text

   trees: core_reset slow func: 4 levels, 347 buffers, 2069 loads, 299 free leaf slots, least free 1, worst slew 0.586 ns, arrival 4.250 to 5.206 ns
   trees: core_reset slow func: worst recovery slack 5.793 ns
   trees: core_reset slow func: worst removal slack 1.121 ns
   trees: ring_reset slow func: 3 levels, 22 buffers, 126 loads, 18 free leaf slots, least free 1, worst slew 0.350 ns, arrival 2.301 to 2.661 ns
   trees: ring_reset slow func: worst recovery slack 36.541 ns
   trees: ring_reset slow func: worst removal slack 1.997 ns
   trees: core_reset_in slow func: 2 levels, 2 buffers, 3 loads, 5 free leaf slots, least free 5, worst slew 0.125 ns, arrival inf to 0.438 ns
   trees: ring_reset_in slow func: 2 levels, 2 buffers, 3 loads, 5 free leaf slots, least free 5, worst slew 0.111 ns, arrival inf to 0.355 ns
   trees: scan_en    slow shift: 5 levels, 2421 buffers, 14507 loads, 2077 free leaf slots, least free 1, worst slew 1.187 ns, arrival 4.336 to 24.610 ns
   trees: scan_mode  slow shift: 2 levels, 3 buffers, 10 loads, 6 free leaf slots, least free 3, worst slew 0.084 ns, arrival 3.217 to 21.704 ns

Release 1.2 read by the same report (its layout built from ``7dcc0b9`` with
``make eco-views``), which fails it:

.. code-block:: text

   trees: core_reset slow func: 23 levels, 444 buffers, 2069 loads, 277 free leaf slots, least free 0, worst slew 0.519 ns, arrival 3.761 to 8.469 ns
   trees: core_reset slow func: worst recovery slack 2.198 ns
   FAIL: core_reset reaches its loads through unequal depths 5 6 7 ... 23
   trees: scan_en    slow shift: 26 levels, 2552 buffers, 14507 loads, 1714 free leaf slots, least free 0, worst slew 1.203 ns, arrival 3.174 to 33.892 ns
   FAIL: scan_en holds 909 cells that are not buffers

Spares
------

.. image:: spares_trees.png
   :width: 600

The first spare placement kept the macro channels free. The spare check on
the placed and routed DEFs then found 678 of 14,319 flops farther than
200 um from a cluster, all in the four channels, the worst
``u_sequencer.cap_wdata[20]`` at 891.8 um; everywhere else the worst was
196.1 um. Each channel (90 um wide, 50 um between its halos) now holds three
clusters on its centre line, and the worst flop is 197.2 um from a cluster
(``u_reconstruct.g_entry[2].pending_word[2]``). The ``scan_en`` tree is in
``scan_en_tree.png``.

Pins
----

The first layouts with spares placed the pins anew by side and group
order. Their abstract was compared with 1.2's (the comparison script of
``7dcc0b9``) and failed:

.. code-block:: text

   FAIL: eco lef: 130 pins differ in shape or layer, first clk

The floorplan now places every pin from ``flow/pins.txt``, written from
1.2's final DEF by ``scripts/pin_table.py``. The floorplan's PINS section
then equals 1.2's in every name, layer, shape and point, with the status
FIXED where 1.2 had PLACED. The abstract of the 2.0 build was not compared with 1.2's again after the pin table.

A whole sign-off run on the layout before the pin table (``a6174b1``) gave
SIGNOFF PASS with setup +0.124 ns and hold +0.053 ns.

Sign-off
--------

The whole run on the clean build of ``95c99ad`` (last lines as printed):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1335 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.244829 hold_slack_ns=0.108764 power_mw=48.0052

The own checks of the same build passed but for ``tree-report-bad``, which
stopped on ``ODB-0372`` (it tried to move a load off a dont_touch tree net;
mended in ``4658984``, whose run on the project folder's identical layout
passes). The views checks failed in ``views-session``: check_setup listed
the 100 tied spare flop clocks as unclocked (mended in ``c24e784``, after
which the session check passed on the same build). The views slack check
passed (590 port slacks within the clock spread and 0.03 ns of sign-off).
The kit's extra DRC rules, run with ``signoff run --only drc`` and
``extra_rules = true`` in a copy of the configuration that is not kept,
passed on the GDS of that build in 62 minutes (3 of 3 items). The
``--release`` run was not made.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 2.0
   * - core reset levels, ``scan_en`` levels
     - 5 to 23, 3 to 26
     - 4, 5
   * - core reset recovery, slow / fast (ns)
     - 2.198 / 6.053
     - 5.793 / 7.384
   * - core reset removal, slow / fast (ns)
     - 1.177 / 0.349
     - 1.121 / 0.385
   * - latest ``scan_en`` arrival, slow (ns)
     - 33.89
     - 24.61
   * - setup / hold, worst of modes and corners (ns)
     - 0.451 / 0.079
     - 0.245 / 0.109
   * - cells synthesized (sign-off count), flops
     - 87,677 (ECO synthesis; layout 86,467), 14,319
     - 87,677, 14,319, plus 1,200 spares
   * - cell area (um2)
     - 1,770,101
     - 1,800,430
   * - utilization, floorplan / routed
     - 53.5% / 61.6%
     - 53.96% / 62.3%
   * - power at full load (mW), idle ratio
     - 47.237, 5.9%
     - 48.005, 5.8%
   * - DRC, antennas
     - 0, 0
     - 0, 0

The tree figures of 1.2 come from the tree report run on its ECO layout;
the others from its release record.

Not checked
-----------

* The ``--release`` run, and a clean ``make signoff`` at the last commit.
* The abstract of the 2.0 build against 1.2's, after the pin table; the
  floorplan's pins were compared and are equal.
* Any noise or crosstalk analysis; one reset net stays flagged by the
  router's estimate.
* IR drop, coverage and mutant figures are in the sign-off report of the
  release build and were not copied here.
