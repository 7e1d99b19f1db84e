Release 3.1
===========

Release 3.1 is the hardened release of the 122.88 MHz grade. Its RTL, level,
ports, pin places, die outline, supply pins, macros and macro placement,
modes, clocks and limits are those of release 3.0. Three items that 3.0
left open are closed: reset nets that the router's coupling estimate
flagged, the layout timed on one cell library revision only, and the
testbench runs for design review rows K2 and K7.

The layout was built from commit ``13d07f9``. The commit was cloned into a
scratch folder, ``build/`` was linked to an empty folder, and
``make signoff SIGNOFF_OPTIONS=--record`` built every result from the
committed files in 73 minutes: synthesis and the flow to a merged GDS in
11 minutes, the hand-off views, the whole ``signoff run signoff/cda.toml``
(which renewed ``runs/signoff.csv``), the own checks, the views checks, the
slack on both cell revisions and the coupling check. The scratch clone did
not lie beside the project folder, so that run reported the lock check as
not applicable. The ``--release`` run followed on the same build from a
clone of ``9c080b0`` (the record) beside the project folder, where the lock
is compared. The final DEF of that build has the SHA-256 ``9de79fed...``,
the same as an earlier incremental build of the same flow.

Coupling estimate
-----------------

The reading of the 3.0 build before any change is in
``runs/coupling_reading_3_0.rst``, and the router's own messages are in
``tools/coupling_messages.rst``. In short, the estimate is printed by the
repair of electrical limits and by timing repair, and it reads only nets
ahead of set or reset pins and nets into blocks. Its help gives no model
and no threshold. The runs put the threshold at or below 0.62 of the
supply, and show that the placement estimate ignores a net's spacing rule.
In 3.0 it flagged only core reset nets:

.. list-table::
   :header-rows: 1

   * - stage
     - flagged nets, 3.0
     - share of supply
   * - detailed placement
     - ``tree_core_reset_2_1_net`` (level 2), ``tree_core_reset_3_0_net``
       (level 3), ``tree_core_reset_root_net``
     - 0.62 each
   * - timing repair
     - the same three
     - 0.63, 0.62, 0.62
   * - global route
     - ``tree_core_reset_2_1_net``, longest guide 230 um on Metal3
     - 0.68
   * - repair on extracted wires, final layout
     - ``tree_core_reset_1_152_net`` (leaf, ``sg13g2_buf_4``, 1,333 um of
       wire for seven loads)
     - 0.65

Two causes show in the reading. The upper nets of the core reset tree were
long: in groups of seven, four levels spread 2,069 loads over the core, and
a level-2 net spanned 974 um of pins with ``tree_core_reset_2_1_net``
sharing its Metal3 gcells with local nets and a ``scan_en`` level-3 net for
over 100 um. And one leaf stretched across the core, because the
cut that formed it left one load 300 um from the other six.

Fix
~~~

One run took every change that the reading supports (``eb50133``,
specification, "Reset and test enable trees"):

* The core reset is grouped in fives, which gives it a fifth level (447,
  90, 18 and 4 buffers and the root) and shorter wires on every level.
* A reset leaf whose box is more than 200 um in half perimeter is halved
  again, so no leaf reaches across the core for one load.
* The reset levels from 2 up, the raw resets, the roots, every ``scan_mode``
  net and the ``scan_en`` levels from 3 up get a rule of three times the
  normal spacing (``tree_upper_spacing``, 177 nets). Reset and ``scan_mode``
  leaves keep ``tree_spacing``, twice the normal spacing (465 nets).
* The 126 upper reset and ``scan_mode`` nets are routed on Metal4 and
  Metal5, away from the local logic's short wires on Metal2 and Metal3. The
  layer range is set again before every stage that routes or repairs.

The estimate then flagged no net at any stage, and the first attempt was
kept. ``make coupling-check`` of the release build, as printed:

.. code-block:: text

   coupling: global_route 0 nets flagged, listed in build/checks/coupling/global_route.txt
   coupling: eco 0 nets flagged, listed in build/checks/coupling/eco.txt
   coupling: final 0 nets flagged, listed in build/checks/coupling/final.txt
   PASS: coupling reading of detail_place repair global_route eco final
   PASS: the coupling estimate flags no net at detail_place repair global_route eco final

The check fails on the 3.0 build at global route (one net), so it is seen
to fail on a layout with a flagged net.

Which nets are screened
~~~~~~~~~~~~~~~~~~~~~~~

The estimate covers the reset trees, the raw resets and ``scan_mode``,
which reaches reset pins through the synchronizers' bypass multiplexers. No
estimate of the router covers the ``scan_en`` tree or the clock nets, so
nothing screens them. The ``scan_en`` levels from 3 up have the reset
tree's spacing rule. Its leaves and level 2 have normal spacing. The clock
tree of ``clk`` and ``ring_clk`` has no non-default rule of its own, because
the repair behind the tree could stop on ruled clock nets, so its nets route
at the normal width and spacing. Sign-off's routing check holds nets with a
non-default rule to the LEF's spacing, not to the rule's, so the three times
spacing is the router's to keep and no check measures it.

Trees and reset timing
~~~~~~~~~~~~~~~~~~~~~~

Tree report (``make tree-report``) on the final layout of each release,
slow / fast corner:

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 3.1
   * - core reset levels, buffers, free leaf slots
     - 4, 347, 299
     - 5, 560, 1,507
   * - core reset worst slew (ns)
     - 0.666 / 0.248
     - 0.368 / 0.142
   * - core reset arrival at the loads (ns)
     - 4.386 to 5.446 / 1.662 to 2.107
     - 3.793 to 4.637 / 1.467 to 1.829
   * - core reset recovery / removal, func (ns)
     - 4.941 / 1.242, 6.779 / 0.412
     - 5.338 / 1.147, 6.877 / 0.373
   * - ring reset recovery / removal, func (ns)
     - 37.379 / 1.229, 38.353 / 0.460
     - 37.366 / 1.235, 38.349 / 0.460
   * - ``scan_en`` levels, buffers, worst slew (ns)
     - 5, 2,421, 1.401 / 1.061
     - 5, 2,421, 1.208 / 1.061
   * - nets at twice / three times the spacing
     - 378 / 0
     - 465 / 177

Every load of each tree sits at one depth and every buffer keeps a free
load (the tree report passes). Recovery and removal at sign-off, worst over
all paths in ns, slow / typical / fast:

.. list-table::
   :header-rows: 1

   * - check
     - 3.0
     - 3.1
   * - recovery, func
     - 4.900 / 5.935 / 6.526
     - 5.265 / 6.220 / 6.757
   * - removal, func
     - 1.253 / 0.755 / 0.477
     - 1.233 / 0.724 / 0.456
   * - recovery, shift (from ``rst_n``)
     - not read
     - 18.036 / 19.067 / 19.657
   * - removal, shift (raw reset inputs)
     - 0.407 / 0.226 / 0.131
     - 0.395 / 0.221 / 0.129

Removal in shift mode at the fast corner was read again: 0.129 ns at
``u_ring_reset.stage2`` from ``ring_rst_n``, 2 ps below 3.0. That path runs
from the port to the synchronizer and does not pass the trees, which is why
it barely moved. With the fifth level the core reset arrives 0.6 to 0.8 ns
earlier at the slow corner, and its worst slew fell from 0.666 to 0.368 ns.
Recovery rose by 0.37 ns and functional removal fell by 0.02 to 0.04 ns.

Cell library revisions
----------------------

``make lib-revisions`` times the final layout on the platform's revision
0.1.3, which sign-off uses, and the kit's 0.1.4, which the flow and the
hand-off models use, at both corners in both modes, on the hand-off SPEF at
sign-off's corner factors (``runs/lib_revisions.rst``). The SRAMs are read
as sign-off reads them on both: the platform's views of the 512x64 and
256x48 macros and the kit's view of the two-port 512x32, of which the
platform has none. Worst slack in ns, setup / hold:

.. list-table::
   :header-rows: 1

   * - revision, corner
     - 3.0 func
     - 3.1 func
     - 3.0 shift
     - 3.1 shift
   * - 0.1.3 slow
     - 0.311 / 0.324
     - 0.309 / 0.263
     - 6.356 / 0.324
     - 6.412 / 0.263
   * - 0.1.3 fast
     - 2.244 / 0.103
     - 2.388 / 0.105
     - 7.437 / 0.103
     - 7.457 / 0.105
   * - 0.1.4 slow
     - 0.170 / 0.292
     - 0.274 / 0.237
     - 6.315 / 0.292
     - 6.375 / 0.237
   * - 0.1.4 fast
     - 2.161 / 0.089
     - 2.300 / 0.087
     - 7.414 / 0.089
     - 7.438 / 0.087

The layout meets both revisions. The flow's last repair on its own
extraction with 0.1.4 printed func slow setup 0.25 and hold 0.24, fast hold
0.10 ns. Port slack by group and revision, and the difference that the
integration notes give, are in ``runs/lib_revisions.rst``.

Testbench
---------

The bench keeps its twelve runs. ``core_reset`` now releases the core reset
pin at four phases at least 1 ps from a ``clk`` edge (K2), ``ring_reset``
gives a ring reset at 30 offsets across a configuration transfer and one
after it (K7), and ``workload`` sends its idle window at one sample a chip
period, every 32 cycles at 8.138 ns (188 samples). The twelve runs took
17.1 s of processor time in a sign-off subset run on an idle machine and
27.5 s in the ``--release`` run, with other checks running beside it
(``tests/bench/README.rst``). Each new check fails on a copy of the RTL
with a planted fault (``tests/faults/run.sh``).

Mutants: ``chip_odd`` of the scrambler without its reset is proved unseen at
the scrambler's ports by k-induction (``make proof-chip-odd``, with its
failing copy). The corner turn's flush bit (``b_i``) is proved unseen in
every stage-B output that the accumulator or a decision tap takes
(``make proof-turn-flush``, 123 s), under two conditions on the rest of
the block that are read from the RTL but not proved: a sweep starts only on
an empty corner turn and stage B, and both units are clocked with stage B.
The proof for ``symbols_on`` without reset passes its base case, but its
induction step is still undecided at the 1,200 s limit, so the target fails
(``make proof-symbols-on``). Each has a failing copy that its bounded run
refutes (``formal/README.rst``). Neither has a killing test.

Sign-off
--------

The whole run of ``make signoff SIGNOFF_OPTIONS=--record`` on the clean
build of ``13d07f9`` (last lines as printed):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 2243 s
   PASS  drc          3 of 3 items passed, 2465 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=87626 ... cell_area_um2=1.8298e+06 wire_length_um=6.9063e+06 power_mw=52.413 period_ns=8.138 setup_slack_ns=0.31003 hold_slack_ns=0.10551 ... slot_cycles_at_32_lanes=37808
   SIGNOFF PASS cda: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks, the views checks and the two added checks of the same make
run, as printed:

.. code-block:: text

   PASS: scan shift through eight chains of 2015 2015 2015 2015 2015 2015 2015 214 flops
   PASS: res_valid, res_last, ring_out_valid and scan_out known after reset in the RTL and in build/route/final.v
   PASS: idle ratio 5.8%, limit 15.0% (extracted parasitics, propagated clocks)
   PASS: utilization, port-register skew and insertion delay at both corners
   PASS: no RM_IHPSG13_1P_2048x64_c2_bm_bist in 10 netlists
   PASS: scan capture of 16 patterns on eight chains of 2015 2015 2015 2015 2015 2015 2015 214 flops
   PASS: scan capture fails on build/checks/scan_capture_bad/gates_on_scan_mode.v as expected: 77672 flops behind closed gates loaded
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
   PASS: views slack: 592 port slacks of the models within the clock spread and 0.03 ns of sign-off
   PASS: views checks
   PASS: setup and hold at least 0 on both cell revisions, both corners and both modes
   PASS: the coupling estimate flags no net at detail_place repair global_route eco final

The idle window is one sample every 32 cycles, the chip rate at 8.138 ns:

.. code-block:: text

   [58691.3 ns] idle window: 188 samples in 6000 cycles, one every 32 cycles
   idle power: idle      sequential 1.055 mW, combinational 0.077 mW, clock 1.577 mW, macros 0.003 mW, standard cells 2.709 mW
   idle power: full-load sequential 20.175 mW, combinational 14.394 mW, clock 12.076 mW, macros 6.505 mW, standard cells 46.645 mW
   idle power: idle 2.709 mW over full load 46.645 mW is 5.8%, limit 15.0% (extracted parasitics, propagated clocks)

Port-register skew, slow and fast corner:

.. code-block:: text

   port skew: clk port registers 213, arrival 2.500 to 2.624 ns, mean 2.585 ns, skew 0.124 ns, farthest 0.085 ns from the mean, limit 0.300 ns
   port skew: clk port registers 213, arrival 1.050 to 1.108 ns, mean 1.089 ns, skew 0.058 ns, farthest 0.039 ns from the mean, limit 0.300 ns

The chains are those of 3.0 (seven of 2,015 flops and one of 214), the
spare check finds every one of the 14,319 flops within 200 um of a cluster
(worst 197.1 um), and sign-off's static IR drop is 0.358 mV on VSS
(0.030%) and 0.232 mV on VDD (0.019%). Then ``signoff run signoff/cda.toml
--release`` on the same build, from a clone of ``9c080b0`` beside the
project folder, in 44 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2649 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its coverage is 99.347% of lines and 98.262% of branches, and its mutant
check caught 28 of 30 (93.3%) and 19 of 20 of control logic (95%), with the
three survivors named above.

The abstract against 3.0's (``make abstract-compare OLD_LEF=...`` with the
``cda.lef`` of a fresh build of ``9ff0b44``, whose final DEF has 3.0's
SHA-256 ``173ea76e...``):

.. code-block:: text

   abstract: 143 pins compared, 0 moved, 0 of another direction or use
   abstract: obstructions the same; outline, site and header the same
   abstract: antenna figures differ on 81 of 143 pins
   abstract: ANTENNAGATEAREA highest 1.4508 (scan_mode) -> 1.4508 (scan_mode)
   abstract: ANTENNADIFFAREA highest 1.4136 (scan_out[7]) -> 1.4136 (scan_out[7])
   abstract: ANTENNAMAXAREACAR highest 63.362352 (clk) -> 23.2886 (smp_i[10])
   PASS: abstract pins, obstructions and outline unchanged

The kit's extra DRC rules, which the release run leaves out above 10,000
cells, ran once with ``signoff run --only drc`` and ``extra_rules = true``
in a copy of the configuration that is not kept, on copies of the release
build's final DEF, GDS and synthesized netlist. They passed (3 of 3 items)
in 7,904 s, of which the extra rule set took 6,885 s on one core while the
whole sign-off runs shared the machine:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 7904 s

Before and after
----------------

Sign-off figures in ns unless stated, from the whole run of the clean build
of 3.0 (``9ff0b44``) and of 3.1 (``13d07f9``). Tree figures come from the
tree report, idle power from the idle-ratio script, overflow from the
router's global-route log, each on the release build's routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 3.1
   * - nets flagged by the coupling estimate: placement, repair, global
       route, routed repair, final
     - 3, 3, 1, 1, 1 (0.62 to 0.68)
     - 0, 0, 0, 0, 0
   * - core reset levels, spacing rule of the upper levels
     - 4, twice the spacing
     - 5, three times the spacing on Metal4 and Metal5
   * - setup, func slow / typ / fast
     - 0.312 / 1.593 / 2.244
     - 0.310 / 1.795 / 2.388
   * - hold, func slow / typ / fast
     - 0.324 / 0.202 / 0.103
     - 0.263 / 0.174 / 0.106
   * - setup, shift slow / typ / fast
     - 6.357 / 7.037 / 7.437
     - 6.412 / 7.066 / 7.457
   * - hold, shift slow / typ / fast
     - 0.324 / 0.202 / 0.103
     - 0.263 / 0.174 / 0.106
   * - setup / hold on 0.1.4, func slow, fast
     - 0.170 / 0.292, 2.161 / 0.089
     - 0.274 / 0.237, 2.300 / 0.087
   * - recovery / removal, func fast
     - 6.526 / 0.477
     - 6.757 / 0.456
   * - removal, shift fast
     - 0.131
     - 0.129
   * - global route, gcell edges over the adjusted capacity (tracks), all
       with free tracks
     - 785 (1,473)
     - 1,692 (2,030)
   * - the same after the repair's incremental global route
     - 399 (478)
     - 1,922 (2,263)
   * - wire length (um)
     - 6,987,800
     - 6,906,300
   * - cells synthesized; cells placed without fill
     - 87,626; 109,021
     - 87,626; 108,968
   * - cell area (um2)
     - 1,828,518
     - 1,829,775
   * - utilization, floorplan / routed
     - 53.94% / 62.9%
     - 53.94% / 62.9%
   * - static IR drop, VSS / VDD
     - 0.034% / 0.017%
     - 0.030% / 0.019%
   * - power at full load (mW, typical corner, workload)
     - 52.648
     - 52.413
   * - standard-cell power idle / full load (mW), idle ratio
     - 2.845 / 46.796, 6.1% (sample every 30 cycles)
     - 2.709 / 46.645, 5.8% (every 32 cycles)
   * - bench, processor time of the twelve runs
     - not measured
     - 17.1 s (idle machine), 27.5 s (release run)
   * - coverage, lines / branches
     - 99.3% / 98.3%
     - 99.3% / 98.3%
   * - mutants, main draw / control logic
     - 93.3% / 95%
     - 93.3% / 95%
   * - DRC markers, antenna violations
     - 0, 0
     - 0, 0

Setup at the slow corner stays within 2 ps, and the capture read is still
the worst path. Hold at the slow corner fell by 0.061 ns with another
worst endpoint (the power macro's write data), which the fast corner does
not share. At global route more gcell edges run over the adjusted capacity
than in 3.0, most of the increase on Metal1 (296 tracks against 39) and
Metal4 (642 against 392). All have free tracks, and detailed routing ended
with no violation and no antenna fault. Which nets fill those edges was
not read.

Not checked
-----------

* Any noise analysis. The coupling estimate is the router's, with no stated
  model or threshold, and it covers neither ``scan_en`` nor the clock nets.
  The ``scan_en`` leaves and level 2 have normal spacing. No check measures
  the spacing that the non-default rules ask for.
* The flow's extraction keeps the database's light via resistances, about
  0.09 ns optimistic on the decision unit's worst path against the hand-off
  extraction (``runs/lib_revisions.rst``).
* The mutant survivor ``symbols_on`` has no killing test and no proof
  (its proof does not close), and the proof for ``b_i`` rests on two
  conditions that are not proved.
* ``ring_reset`` does not hold the configuration word after the 85 ns step
  to the old word, because the interface does not state the request's rising
  edge against the acknowledge (``tests/bench/README.rst``).
* Review rows M2, M3, M4 and M6 of release 3.1 (``doc/design_review.rst``).
* Scan capture with delays or at speed, a pattern set or fault coverage.
* The kit's density rules, and the SRAMs inside (black boxes).
