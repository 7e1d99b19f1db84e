Release 2.0
===========

Release 2.0 is built from commit ``a264018``. It is a full mask set of the
same block: the test enable change of release 1.2 folded into the RTL,
designed trees for the resets and the test enables, and spare cells, on the
die, pins and macro placement of release 1.2.

The commit was cloned beside the project folder, ``build/`` was linked to
an empty folder, and ``make signoff SIGNOFF_OPTIONS=--record`` built every
result from the committed files in 39 minutes: synthesis, the flow to a
merged GDS, the hand-off views, the whole ``signoff run signoff/cda.toml``,
the own checks and the views checks. All three passed (below). The
``--release`` run followed on the same build. The final DEF has the same
SHA-256 (``159829b6...``) as that of the earlier clean build of ``95c99ad``
and of the layout built in the project folder, from which the pictures come;
the commits between ``95c99ad`` and ``a264018`` changed two checks and the
documents, not the flow.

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

Tree report of the clean build of ``a264018`` (``make tree-report``, part of
the own checks), both corners, as printed with runs of spaces closed up. An
input that the constraints hold false for hold has no early arrival
(``untimed``):

.. code-block:: text

   trees: core_reset slow func: 4 levels, 347 buffers, 2069 loads, 299 free leaf slots, least free 1, worst slew 0.586 ns, arrival 4.25 to 5.206 ns
   trees: core_reset slow func: worst recovery slack 5.793 ns
   trees: core_reset slow func: worst removal slack 1.121 ns
   trees: ring_reset slow func: 3 levels, 22 buffers, 126 loads, 18 free leaf slots, least free 1, worst slew 0.350 ns, arrival 2.301 to 2.661 ns
   trees: ring_reset slow func: worst recovery slack 36.541 ns
   trees: ring_reset slow func: worst removal slack 1.997 ns
   trees: core_reset_in slow func: 2 levels, 2 buffers, 3 loads, 5 free leaf slots, least free 5, worst slew 0.125 ns, arrival untimed to 0.438 ns
   trees: ring_reset_in slow func: 2 levels, 2 buffers, 3 loads, 5 free leaf slots, least free 5, worst slew 0.111 ns, arrival untimed to 0.355 ns
   trees: scan_en slow shift: 5 levels, 2421 buffers, 14507 loads, 2077 free leaf slots, least free 1, worst slew 1.187 ns, arrival 4.336 to 24.610 ns
   trees: scan_mode slow shift: 2 levels, 3 buffers, 10 loads, 6 free leaf slots, least free 3, worst slew 0.084 ns, arrival 3.217 to 21.704 ns
   trees: core_reset fast func: 4 levels, 347 buffers, 2069 loads, 299 free leaf slots, least free 1, worst slew 0.222 ns, arrival 1.637 to 2.055 ns
   trees: core_reset fast func: worst recovery slack 7.384 ns
   trees: core_reset fast func: worst removal slack 0.385 ns
   trees: ring_reset fast func: 3 levels, 22 buffers, 126 loads, 18 free leaf slots, least free 1, worst slew 0.144 ns, arrival 0.923 to 1.071 ns
   trees: ring_reset fast func: worst recovery slack 38.036 ns
   trees: ring_reset fast func: worst removal slack 0.746 ns
   trees: core_reset_in fast func: 2 levels, 2 buffers, 3 loads, 5 free leaf slots, least free 5, worst slew 0.054 ns, arrival untimed to 0.188 ns
   trees: ring_reset_in fast func: 2 levels, 2 buffers, 3 loads, 5 free leaf slots, least free 5, worst slew 0.049 ns, arrival untimed to 0.149 ns
   trees: scan_en fast shift: 5 levels, 2421 buffers, 14507 loads, 2077 free leaf slots, least free 1, worst slew 0.901 ns, arrival 1.727 to 20.982 ns
   trees: scan_mode fast shift: 2 levels, 3 buffers, 10 loads, 6 free leaf slots, least free 3, worst slew 0.039 ns, arrival 1.219 to 19.463 ns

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
FIXED where 1.2 had PLACED.

The comparison script of ``7dcc0b9`` compares each pin's whole text,
antenna figures included, which follow the wiring inside the block; on the
release build it still reports 136 pins differing, so its count above does
not say how many pins had moved. ``scripts/compare_abstract.py``
(``make abstract-compare OLD_LEF=...``) judges shapes, layers, direction,
obstructions and outline, and lists antenna figures apart. Run once on the
abstract of the release build against 1.2's, built from ``7dcc0b9`` in a
clone of its own with ``make eco-views`` (excerpt):

.. code-block:: text

   abstract: 143 pins compared, 0 moved, 0 of another direction or use
   abstract: obstructions the same; outline, site and header the same
   abstract: the pins are written in another order (not judged)
   abstract: antenna figures differ on 136 of 143 pins
   abstract: ANTENNAGATEAREA    rst_n                  0.1807 -> 1.4508
   abstract: ANTENNAGATEAREA    scan_en                0.2418 -> 1.4508
   abstract: ANTENNAGATEAREA    smp_i[0]               0.1807 -> 0.1092
   abstract: ANTENNAGATEAREA highest 1.4508 (ring_clk) -> 1.4508 (scan_mode)
   abstract: ANTENNADIFFAREA highest 2.0154 (clk) -> 0.7086 (scan_out[7])
   abstract: ANTENNAMAXAREACAR highest 230.433249 (clk) -> 110.769867 (clk)
   PASS: abstract pins, obstructions and outline unchanged

The differences are the antenna figures alone: ``rst_n``, ``ring_rst_n``,
``scan_en`` and ``scan_mode`` now enter a ``sg13g2_buf_16`` (gate area
1.4508 um2, up from 0.18 to 0.46), the sample inputs a smaller buffer, and
the worst partial area ratio (``clk``) fell from 230 to 111. The order in
which the tool writes the pins moved the two supplies; the netlist's port
list is identical. The script fails on a copy of the 2.0 abstract with
``clk`` moved by 0.48 um and on a missing file.

A whole sign-off run on the layout before the pin table (``a6174b1``) gave
SIGNOFF PASS with setup +0.124 ns and hold +0.053 ns.

Sign-off
--------

The whole run of ``make signoff SIGNOFF_OPTIONS=--record`` on the clean
build of ``a264018`` (last lines as printed; ``runs/signoff.csv`` is its
record, the same as that of ``95c99ad``):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1311 s
   PASS  drc          3 of 3 items passed, 1373 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... cell_area_um2=1.8004e+06 wire_length_um=6.7958e+06 power_mw=48.005 period_ns=8.68 setup_slack_ns=0.24483 hold_slack_ns=0.10876 ...
   SIGNOFF PASS cda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks and the views checks of the same make run, as printed:

.. code-block:: text

   PASS: scan shift through eight chains of 2015 2015 2015 2015 2015 2015 2015 214 flops
   PASS: res_valid, res_last, ring_out_valid and scan_out known after reset in the RTL and in build/route/final.v
   PASS: idle ratio 5.8%, limit 15.0% (extracted parasitics, propagated clocks)
   PASS: utilization, port-register skew and insertion delay at both corners
   PASS: no RM_IHPSG13_1P_2048x64_c2_bm_bist in 10 netlists
   PASS: scan capture of 16 patterns on eight chains of 2015 2015 2015 2015 2015 2015 2015 214 flops
   PASS: scan capture fails on build/checks/scan_capture_bad/gates_on_scan_mode.v as expected: 77018 flops behind closed gates loaded
   PASS: test pins: all 188 gate test pins on the scan_en tree, none on scan_mode
   PASS: the test pin query fails on the copy and names u_accum_gate.u_cell/SCE alone
   PASS: tree report at both corners
   PASS: the tree report refuses a load moved a level up
   PASS: spare check
   PASS: the spare check fails on each planted fault for its own reason
   PASS: own checks
   PASS: views session: LEF, Liberty, netlist and SDC of every corner and mode load, match and leave no endpoint unconstrained
   PASS: views top: two instances of cda link in tests/cases/views_top.v against every Liberty model and the LEF
   PASS: views ports: 141 signal ports agree in name, direction and width across the LEF, 6 Liberty models and both netlists
   PASS: views slack: 590 port slacks of the models within the clock spread and 0.03 ns of sign-off
   PASS: views checks

Then ``signoff run signoff/cda.toml --release`` on the same build, in 24
minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1431 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules, which the release run leaves out above 10,000
cells, were run with ``signoff run --only drc`` and ``extra_rules = true``
in a copy of the configuration that is not kept, on the GDS of the clean
build of ``95c99ad`` (the same final DEF), and passed in 62 minutes (3 of 3
items).

Both runs list three surviving mutants: the corner turn's flush constant
and ``symbols_on`` without reset, which ``tests/bench/README.rst`` lists
with the reason no port shows them, and ``chip_odd`` of the scrambler
without reset. The draw of 1.1 had that one proved equivalent; in these runs
its proof's log is empty at the proof's 20-second CPU limit, so it counts
as a survivor. The held bench has no case that shows it, and the bench does
not change within this release. Two faults of the own checks, found on the
earlier clean build of ``95c99ad``, were mended before ``a264018``:
``tree-report-bad`` tried to move a load off a dont_touch tree net
(``ODB-0372``; ``4658984``), and ``views-session`` listed the 100 tied spare
flop clocks as unclocked (``c24e784``).

Before and after
----------------

Sign-off figures, in ns unless stated. Those of 2.0 come from the whole run
of the clean build of ``a264018``; those of 1.2 from
``signoff run signoff/cda_eco.toml --only slack`` on its layout rebuilt from
``7dcc0b9`` (the same figures as its release record) and from that record.
Tree depths, ``scan_en`` arrival and idle power come from the project's own
scripts, run on both layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 2.0
   * - core reset levels, ``scan_en`` levels (tree report)
     - 5 to 23, 3 to 26
     - 4, 5
   * - latest ``scan_en`` arrival at a load, slow (tree report)
     - 33.89
     - 24.61
   * - core reset recovery, func slow / typ / fast
     - 2.254 / 4.693 / 6.063
     - 5.679 / 6.665 / 7.208
   * - core reset removal, func slow / typ / fast
     - 1.191 / 0.637 / 0.338
     - 1.223 / 0.758 / 0.486
   * - setup, func slow / typ / fast
     - 0.451 / 2.089 / 2.757
     - 0.245 / 2.005 / 2.733
   * - hold, func slow / typ / fast
     - 0.297 / 0.160 / 0.079
     - 0.310 / 0.196 / 0.109
   * - setup, shift slow / typ / fast
     - 6.485 / 7.487 / 7.916
     - 6.872 / 7.554 / 7.965
   * - hold, shift slow / typ / fast
     - 0.297 / 0.160 / 0.079
     - 0.310 / 0.196 / 0.109
   * - removal, shift slow / typ / fast (raw reset inputs)
     - 0.409 / 0.225 / 0.126
     - 0.337 / 0.218 / 0.136
   * - cells synthesized (sign-off count), flops
     - 87,677 (ECO synthesis; layout 86,467), 14,319
     - 87,677, 14,319, plus 1,200 spares
   * - cell area (um2)
     - 1,770,101
     - 1,800,430
   * - utilization, floorplan / routed
     - 53.5% / 61.6%
     - 53.96% / 62.3%
   * - static IR drop, worst rail
     - 0.023%
     - 0.027% (VSS; VDD 0.017%)
   * - power at full load (mW, typical corner, workload)
     - 47.237
     - 48.005
   * - standard-cell power idle / full load (mW), idle ratio
     - 2.447 / 41.307, 5.9%
     - 2.450 / 42.298, 5.8%
   * - wire length (um)
     - 6,630,460
     - 6,795,800
   * - DRC markers, antenna violations
     - 0, 0
     - 0, 0

The tree report measures recovery and removal through the root of the
tree, and reads 5.793 / 7.384 ns recovery and 1.121 / 0.385 ns removal at
the slow and fast corners on 2.0 (2.198 / 6.053 and 1.177 / 0.349 on 1.2);
sign-off's figures above are the worst over every path. Setup at the slow
corner fell from 0.451 to 0.245 ns: the worst path is now inside the
decision unit (``u_decision.ent_level[2][1]`` to ``ent_child1[142]``),
where 1.2's was an SRAM read. The layouts of the 2.0 work recorded in
``runs.csv`` read 0.124 to 0.256 ns at that corner. The spread between layouts was
not traced to a cause, and the setup margin was not pushed further.
Idle power is the idle-ratio script's, on each layout's routed database;
1.2's was run on its ECO layout for this table.

Not checked
-----------

* Any noise or crosstalk analysis; one reset net, the raw core reset's root
  at 0.68 of the supply, stays flagged by the router's estimate before
  routing, and the ``scan_en`` tree has normal spacing.
* Scan capture with delays or at speed, a pattern set or fault coverage;
  the reset trees are not tested by scan.
* The kit's density rules, and the SRAMs inside (black boxes).
