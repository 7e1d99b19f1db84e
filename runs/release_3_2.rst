Release 3.2
===========

Release 3.2 is the routed layout of release 3.1 with one functional fault
fixed in metal and vias alone: a ring node took the tail of a frame cut by a
ring reset as a new frame (design review row M4 of 3.1). The cells and their
places, the fill, the pins and their order, the outline, the level ``cda``,
its ports, modes, clocks and locked limits are those of 3.1. ``rtl/`` stays
the RTL of 3.0 and 3.1; the fix is ``eco/rtl.patch``, applied by the build
to a copy (``eco/README.rst``).

The layout was built from commit ``6f87250``. The commit was cloned beside
the project folder, ``build/`` was linked to an empty folder, and ``make
signoff ECO_SIGNOFF_OPTIONS=--record`` built every result from the committed
files in 84 minutes: the 3.1 flow to a merged GDS, its views, the whole
``signoff run signoff/cda.toml``, the own checks, the views checks, both cell
revisions and the coupling check of the 3.1 layout, then the ECO, its views,
the whole ``signoff run signoff/cda_eco.toml --record`` (which renewed the
``cda_eco`` rows of ``runs/signoff.csv``), the ECO's checks and its views
checks. The final DEF of the 3.1 layout has the SHA-256 ``9de79fed...``, that
of release 3.1, which the ECO's first stage checks; the ECO's final DEF has
``c9b94a0e...``, the same as an earlier build of the same commit on the
development tree. The ``--release`` run of the ECO configuration followed on
the same build, from the same clone moved to ``adfdd28`` (the record).

Reading before the edit
-----------------------

``runs/reading_3_1_ring_node.rst`` is the reading of the 3.1 netlist and
database that the ECO started from, in the project's words and figures, and
``eco/edit.tcl`` makes the same queries at every run into
``build/eco/route/edit.rpt``. In short:

* The registered valid ``u_ring_node.in_valid_q`` has four loads. Synthesis
  merged the head decode into the byte counter's next state (the OR3
  ``u_ring_node._0623_``), so no net carries the head alone. Its three
  functional loads (``_0572_/A``, the output valid's D and the repair
  buffer ``fanout25043``) go behind one AND; its scan input load stays.
* ``ring_in_valid`` enters through ``input20824``; the flag reads its net
  ``net20824``.
* The nearest complete spare clusters to the input stage are
  ``spare_10_08`` (102.4 um), ``spare_11_08`` (280.5 um), ``spare_09_08``
  (296.8 um) and ``spare_10_07`` (303.1 um).
* Every ``ring_clk`` leaf of 3.1 has five or six sinks, none at the limit
  of eight (row N5). The nearest to ``spare_10_08`` is
  ``clknet_leaf_12_ring_clk``, six sinks, 8.2 um. The ring reset tree's
  18 leaves have seven loads and one free load each; the nearest is
  ``tree_ring_reset_1_6_net``, 12.5 um.

The ranking of ``edit.tcl`` on the release build, as printed (score is the
sum of the three distances in um):

.. code-block:: text

   cluster          score   stage  clock_leaf                     dist  reset_leaf                   dist
   spare_10_08      123.0   102.4  clknet_leaf_12_ring_clk (6)     8.2  tree_ring_reset_1_6_net (7)   12.5
   spare_11_08      480.8   280.5  clknet_leaf_32_ring_clk (6)    66.2  tree_ring_reset_1_12_net (7)  134.1
   spare_09_08      512.9   296.8  clknet_leaf_0_ring_clk (6)     94.4  tree_ring_reset_1_4_net (7)   121.8
   spare_10_07      610.8   303.1  clknet_leaf_6_ring_clk (6)    155.9  tree_ring_reset_1_2_net (7)   151.8
   chosen: spare_10_08, ring_clk leaf clknet_leaf_12_ring_clk with 6 sinks, ring reset leaf tree_ring_reset_1_6_net with 7 loads

The cut and the spare cells
---------------------------

One cluster holds the whole cut. The seven cells used, with their places
(lower-left corner in the DEF, orientation FS, all in the row at
1,716.12 um), and what each does:

.. list-table::
   :header-rows: 1

   * - spare cell
     - place x (um)
     - inputs
     - output net
   * - ``spare_10_08_flop`` (``sg13g2_dfrbpq_1``)
     - 2,055.84
     - D ``eco_frame_aligned_next``, CLK ``clknet_leaf_12_ring_clk``,
       RESET_B ``eco_flag_reset_off``
     - ``eco_frame_aligned``, the flag
   * - ``spare_10_08_nand_0``
     - 2,034.72
     - the flag, ``tree_ring_reset_1_6_net``
     - ``eco_frame_hold_n``
   * - ``spare_10_08_nand_1``
     - 2,036.64
     - ``net20824`` (``ring_in_valid``), ``eco_frame_hold_n``
     - ``eco_frame_aligned_next``
   * - ``spare_10_08_inv_0``
     - 2,038.56
     - the flag
     - ``eco_frame_aligned_n``
   * - ``spare_10_08_inv_1``
     - 2,040.00
     - ``u_ring_node.in_valid_q``
     - ``eco_in_valid_n``
   * - ``spare_10_08_nor_0``
     - 2,043.36
     - ``eco_in_valid_n``, ``eco_frame_aligned_n``
     - ``eco_in_valid``, which takes the three functional loads
   * - ``spare_10_08_nor_1``
     - 2,045.28
     - both left on the tie net ``spare_10_08_low_1``
     - ``eco_flag_reset_off``, a constant 1 on the flag's RESET_B

So the flag's next value is ``!ring_in_valid || (flag && ring_rst_n)``, as
in the patch: NAND(``ring_in_valid``, NAND(flag, reset leaf)). The input
stage's flop sits at 2,054.40, 1,810.62 um, 94.5 um north of the row. The
cluster's buffer and mux stay unused, with their inputs on the tie nets
``spare_10_08_low_1`` and ``spare_10_08_low_2``; all three tie cells keep
their places. No cell was
added, removed, resized or moved, which the sign-off's goals hold.

Touched nets and their wires, from ``python3 eco/net_lengths.py
build/route/final.def build/eco/route/final.def
build/eco/route/touched_nets.txt`` on the release build (vias and pins as
3.1/3.2):

.. code-block:: text

   net                                  base um    eco um      vias    pins  eco by layer (um)
   clknet_leaf_12_ring_clk                 56.0      61.3     17/22     7/8  Metal1 1.4, Metal2 9.7, Metal3 25.4, Metal4 24.8
   eco_flag_reset_off                    absent      13.6       -/4     -/2  Metal2 2.1, Metal3 11.5
   eco_frame_aligned                     absent      33.5      -/10     -/3  Metal1 0.1, Metal2 0.8, Metal3 18.2, Metal5 14.4
   eco_frame_aligned_n                   absent       5.7       -/4     -/2  Metal2 0.4, Metal3 5.3
   eco_frame_aligned_next                absent      20.3       -/4     -/2  Metal2 1.3, Metal3 19.1
   eco_frame_hold_n                      absent       1.8       -/0     -/2  Metal1 1.8
   eco_in_valid                          absent     127.9      -/14     -/4  Metal1 1.4, Metal2 0.4, Metal3 31.1, Metal4 92.1, Metal5 2.9
   eco_in_valid_n                        absent       2.9       -/4     -/2  Metal3 2.9
   net20824                                31.3     153.1     12/27     6/7  Metal2 1.3, Metal3 16.8, Metal4 106.3, Metal5 28.8
   spare_10_08_low_0                        8.0       0.0       7/0     7/1
   spare_10_08_low_1                        6.5       7.4       7/7     6/4  Metal1 1.4, Metal2 2.6, Metal3 3.4
   spare_10_08_low_2                       14.6       4.2      12/6     7/4  Metal1 0.5, Metal2 0.8, Metal3 2.9
   tree_ring_reset_1_6_net                102.2     105.6     24/28     8/9  Metal1 0.5, Metal2 11.4, Metal3 71.0, Metal4 22.7
   u_ring_node.in_valid_q                  56.9     128.4       7/8     5/3  Metal1 0.3, Metal2 3.4, Metal3 33.5, Metal4 91.1
   total                                  275.6     665.8

The 14 nets hold 665.8 um of wire, 390.2 um more than in 3.1, the same as
the difference of sign-off's wire length (6,906,258.3 um to
6,906,648.5 um). The router's own sum for the ECO route is 665 um. The
tie cell's net ``spare_10_08_low_0`` keeps only the tie pin, since every
input on it now carries a signal. No wire leaves Metal1 to Metal5, and the
reset leaf keeps its spacing rule ``tree_spacing``. The picture
``runs/eco_3_2_nets.png`` shows the cells and these wires.

The route stage, as printed in the release build:

.. code-block:: text

   eco route: 0 violations and 0 antenna violations left
   eco route: 13 of 14 touched nets have wires
   eco splice: 14 touched nets from build/eco/route/route.def into build/eco/route/edit.def
   eco splice: 14 nets differ from build/route/final.def, all of them touched
   eco finish: 0 pins over a slew, load or fanout limit

Equivalence
-----------

Three proofs in ``make eco-equiv`` on the release build (the tool and
options are in ``tools/eco_equiv.sh``), as printed:

.. code-block:: text

   synthesis EQUIVALENT exit 0 22 s
   patched EQUIVALENT exit 0 56 s
   frozen EQUIVALENT exit 0 2 s
   PASS: the patched synthesis equals the patched RTL, the ECO netlist equals the patched synthesis, and with the flag tied to 1 the 3.1 netlist

``synthesis`` proves a fresh synthesis of the patched RTL equal to that
RTL; ``patched`` proves the ECO's final netlist (``scan_out`` taken off,
``scan_en`` held at 0) equal to that synthesis; ``frozen`` proves a copy of
the ECO netlist with the flag's flop taken out and its output tied to 1
equal to the routed 3.1 netlist, so nothing else moved. ``make
eco-equiv-bad`` runs the same on a copy whose ECO wiring has the port tap
and the registered valid swapped:

.. code-block:: text

   swap pins: spare_10_08_inv_1/A on \u_ring_node.in_valid_q and spare_10_08_nand_1/A on net20824 exchange nets
   synthesis EQUIVALENT exit 0 22 s
   patched NOT-EQUIVALENT exit 1 42 s at ring_out_data[3]
   frozen NOT-EQUIVALENT exit 1 7 s at ring_out_data[0]
   PASS: the proofs against the patched synthesis and against 3.1 refuse the swapped wiring

Sign-off's own equiv check compares the ECO's final netlist with the 3.1
synthesis netlist with the same patch applied (``eco/synth_patch.py``). An
earlier run against a fresh synthesis of the patched RTL left 199 of the
decision unit's multiplier registers undecided, because that synthesis drew
the decision and reconstruction units anew; the ``patched`` proof above
covers that pair with the tool's own hints. The ECO configuration's fault
``swapped_eco_pins`` swaps the same two pins in the final DEF and fails
sign-off's equiv check.

Testbench
---------

The ECO's ``design.json`` sets the bench define ``RING_FRAME_ALIGN``. It adds
eight cases at the start of ``ring_reset``: a ring reset whose release falls
on the head, the command or the data byte of a frame, at release edge 2 and
3, with a second frame with no gap, checking that the tail and every byte up
to the first idle edge are dropped, nothing is executed and nothing leaves
on ``ring_out_*``, and that the write after the idle edge is executed; and
the first frame on the fourth rising edge from the pin at both release
edges, executed. On the RTL of ``rtl/`` the first group fails (the fault
``frame_rule_absent`` of the ECO configuration, and ``tests/faults/run.sh
OUT frame_cut_taken_as_head``), and a flag cleared in reset fails the
first-frame case at release edge 3 (``flag_cleared_in_reset``).

The bench of ``rtl/`` gained the core reset at 32 steps of a transfer (row
M2), the status fields after core resets and through two whole slots (M3)
and the request's window in the ring reset sweep (K7), with ten new planted
faults, each caught (``tests/bench/README.rst``). It keeps twelve runs. In
the base sign-off of the release build the twelve took 16.5 s of processor
time (bench check 56 s), in the ECO's record run 16.9 s (53 s); on the ECO
netlist the gate runs passed (24 of 24 items).

Mutant survivor ``symbols_on``
------------------------------

``symbols_on`` of the decision unit without its reset survived the mutant
draws from release 1.1 on. Three attempts:

.. list-table::
   :header-rows: 1

   * - attempt
     - what was run
     - what limited it
   * - 1, bench (release 2.0)
     - a scratch bench, not kept, with core resets inside the first, third
       and fifth symbol sweeps and a full slot after each
     - no port differed, so no test kills it; that does not show that none
       can
   * - 2, whole unit (release 3.1, ``make proof-symbols-on``)
     - k-induction on two whole decision units side by side
     - the induction step stays undecided at its 1,200 s limit
   * - 3, smaller cone (release 3.2, ``make proof-symbols-on-cone``)
     - a fan-out check and two k-induction jobs on the registers that
       ``symbols_on`` reaches, each proving the assumption that the other
       takes
     - passes (15 s on this machine; its ``-bad`` target fails each part on
       a broken copy in 18 s). It rests on the assumptions that
       ``formal/README.rst`` lists: ``scan_en`` low, the wiring of the units
       copied into the job, 16 lanes, and equal start values of registers
       without a reset

So ``symbols_on`` is proved unseen at the ports of ``cda`` under those
assumptions, and still has no killing test.

Sign-off
--------

The whole run of the ECO configuration in ``make signoff
ECO_SIGNOFF_OPTIONS=--record`` on the clean build of ``6f87250`` (last lines
as printed):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 484 s
   PASS  lvs          12 of 12 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1343 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 180 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=87631 ... cell_area_um2=1.8298e+06 wire_length_um=6.9066e+06 power_mw=52.415 period_ns=8.138 setup_slack_ns=0.31003 hold_slack_ns=0.10443 timed_endpoints=77767 ...
   SIGNOFF PASS cda_eco: 31 passed; not applicable: rebuilt, levels, record

The base configuration's whole run of the same ``make signoff``:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda: 30 passed; not applicable: frozen, rebuilt, levels, faults

Then ``signoff run signoff/cda_eco.toml --release`` on the same build, from
the clone at ``adfdd28``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 624 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 201 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda_eco: 32 passed; not applicable: rebuilt, levels

It took 27 minutes, with a CI run beside it. Its coverage is 99.348% of
lines and 98.262% of branches, and its mutant check caught 28 of 30
(93.3%) and 19 of 20 of control logic (95%), with the survivors named in
``tests/bench/README.rst``.

Own checks on the ECO layout
----------------------------

``eco-checks`` of the same make run, as printed (the lines starting FAIL
are the failing runs on broken inputs, each followed by its PASS):

.. code-block:: text

   PASS: eco compare
   FAIL: eco compare: 1 nets outside the touched list changed, first clknet_leaf_12_ring_clk
   FAIL: eco compare: components differ: 0 added, 0 removed, 1 moved or resized
   PASS: eco compare refuses both broken inputs
   PASS: scan shift through eight chains of 2015 2015 2015 2015 2015 2015 2015 214 flops
   PASS: res_valid, res_last, ring_out_valid and scan_out known after reset in the RTL and in build/eco/route/final.v
   PASS: idle ratio 5.8%, limit 15.0% (extracted parasitics, propagated clocks)
   PASS: utilization, port-register skew and insertion delay at both corners
   PASS: no RM_IHPSG13_1P_2048x64_c2_bm_bist in 12 netlists
   scan capture map: spare flop spare_10_08_flop is in use on clknet_leaf_12_ring_clk, off every chain, so no pattern loads or unloads it; with ring_in_valid held low the frame alignment flag it holds sets on the first shift edge
   PASS: scan capture of 16 patterns on eight chains of 2015 2015 2015 2015 2015 2015 2015 214 flops
   PASS: scan capture fails on build/eco/checks/scan_capture_bad/gates_on_scan_mode.v as expected: 77672 flops behind closed gates loaded
   PASS: test pins: all 188 gate test pins on the scan_en tree, none on scan_mode
   PASS: the test pin query fails on the copy and names u_accum_gate.u_cell/SCE alone
   PASS: the tree report refuses a load moved a level up
   PASS: spare check
   FAIL: inputs: spare_10_08_flop/RESET_B is on net eco_flag_reset_off, not on a tie net of spare_10_08
   PASS: the spare check refuses a used spare that the list leaves out
   trees: used load spare_10_08_flop/CLK on clknet_leaf_12_ring_clk
   trees: used load spare_10_08_nand_0/B on tree_ring_reset_1_6_net
   PASS: tree report at both corners
   PASS: the coupling estimate flags no net at final
   PASS: setup and hold at least 0 on both cell revisions, both corners and both modes
   PASS: eco report of both layouts at both corners in both modes
   PASS: eco checks

The used spare flop is not a scan flop and is on no chain. With
``ring_in_valid`` held low through shift and capture, as the integration
notes ask, the flag sets on the first shift edge and stays 1; no pattern
covers its logic. The tree report discounts exactly the two listed loads
when it counts free slots, so it prints 18 free leaf slots for the ring
reset tree in both layouts; in the layout, 17 remain beside 127 loads
(126 in 3.1), and one leaf carries eight loads.

Touched paths
-------------

``make eco-report`` times the touched paths of both layouts on each
layout's hand-off extraction, with the kit's cell library 0.1.4, one corner
and mode a session. The slow and fast figures come from the release build's
make run. The typical corner was added to the target after that run; its
figures come from ``make eco-report`` at ``a845eb6`` on a development build
of the same commit whose 3.1 and ECO DEFs have the same SHA-256 as the
release build's, and which repeats the slow and fast lines exactly. Worst
slack in ns; "3.1" is the start layout, "3.2" the ECO layout:

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - slow 3.1 / 3.2
     - typical 3.1 / 3.2
     - fast 3.1 / 3.2
   * - from ``ring_in_valid`` (11 endpoints, 12 in 3.2)
     - setup
     - 19.430 / 19.250
     - 20.020 / 19.910
     - 20.370 / 20.310
   * - from ``ring_in_valid``
     - hold
     - 0.410 / 0.330
     - 0.240 / 0.170
     - 0.130 / 0.090
   * - from the registered valid (13 endpoints)
     - setup
     - 35.140 / 34.630
     - 36.670 / 36.380
     - 37.530 / 37.360
   * - from the registered valid
     - hold
     - 0.550 / 0.600
     - 0.320 / 0.350
     - 0.190 / 0.200
   * - into the flag, func / shift
     - setup
     - 20.240 / 19.210
     - 20.530 / 19.890
     - 20.700 / 20.260
   * - into the flag
     - hold
     - 0.330
     - 0.170
     - 0.090
   * - from the flag (13 endpoints)
     - setup
     - 34.790
     - 36.470
     - 37.420
   * - from the flag
     - hold
     - 0.440
     - 0.250
     - 0.150
   * - the whole block, func
     - setup / hold
     - 0.270 / 0.240, unchanged
     - 1.700 / 0.160, unchanged
     - 2.300 / 0.090, unchanged
   * - the whole block, shift
     - setup / hold
     - 6.380 / 0.240, unchanged
     - 7.040 / 0.160, unchanged
     - 7.440 / 0.090, unchanged

The figures of the touched paths are the same in both modes, except setup
into the flag (func / shift above, 3.2 only). The flag's clock is
``clknet_leaf_12_ring_clk``, now with seven sinks, with a slew of 0.072 ns
(slow), 0.047 ns (typical) and 0.032 ns (fast) and an arrival of 0.587,
0.371 and 0.249 ns. The ``ring_in_valid`` port's hold at the fast corner
falls from 0.130 to 0.090 ns on this extraction, because the port net now
also reaches the flag; sign-off's worst hold at the fast corner in both
modes, 0.104 ns on cell library 0.1.3, is this path (``eco-lib-revisions``
names ``spare_10_08_flop/D`` from ``ring_in_valid`` at the same figure),
against the 3.1 worst of 0.106 ns elsewhere. The hand-off models of 3.2 give that port's hold as
0.087 ns on 0.1.4 (views slack check).

Both cell revisions on the ECO layout (``eco-lib-revisions``), worst slack
in ns:

.. list-table::
   :header-rows: 1

   * - revision
     - setup func slow / fast
     - hold func slow / fast
     - setup shift slow / fast
     - hold shift slow / fast
   * - 0.1.3
     - 0.309 / 2.388
     - 0.263 / 0.104
     - 6.412 / 7.457
     - 0.263 / 0.104
   * - 0.1.4
     - 0.274 / 2.300
     - 0.237 / 0.087
     - 6.375 / 7.438
     - 0.237 / 0.087

On 0.1.3 the fast-corner hold moves from 0.106 ns in 3.1 (``u_search``) to
0.104 ns at the flag's D; on 0.1.4 the worst endpoints are those of 3.1.

Views and abstract
------------------

``eco-views-check`` built the hand-off views from the ECO database (each
corner's Liberty models in a session of their own) and passed the views
checks:

.. code-block:: text

   PASS: views slack: 592 port slacks of the models within the clock spread and 0.03 ns of sign-off
   PASS: views checks
   abstract: build/eco/views/cda.lef against build/views/cda.lef
   abstract: 143 pins compared, 0 moved, 0 of another direction or use
   abstract: obstructions the same; outline, site and header the same
   abstract: the pins are written in another order (not judged)
   abstract: antenna figures differ on 0 of 143 pins
   PASS: abstract pins, obstructions and outline unchanged

No antenna figure differs, so none needs an explanation. The order line
concerns the LEF file alone: the 141 signal pins are written in the same
order, and only ``VDD`` and ``VSS`` come first in the ECO's abstract and
last in 3.1's. The ECO's database is read from the 3.1 DEF, whose PINS
section lists the supply pins first, while the 3.1 views are written from
the flow's own database. The DEF's pins and their order are those of 3.1
(the frozen check, 8 of 8).

Kit's extra DRC rules
---------------------

The kit's extra DRC rules, which the release run leaves out above 10,000
cells, ran once with ``signoff run --only drc`` and ``extra_rules = true``
in a copy of ``signoff/cda_eco.toml`` that is not kept, on copies of the
ECO's final DEF and GDS and its reference netlist from a development build
of ``6f87250`` whose final DEF has the release build's SHA-256
(``c9b94a0e...``). They passed (3 of 3 items) in 3,912 s, while the release
build's make run shared the machine. Each of the six parts of the extra rule
set reported:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 3912 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Against 3.1
-----------

Sign-off figures in ns unless stated, from the two whole runs of the
release build (3.1 layout with ``signoff/cda.toml``, 3.2 with
``signoff/cda_eco.toml``), tree figures from the tree report, idle power
from the idle-ratio script, each on that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.1
     - 3.2
   * - nets rerouted; cells added, removed, resized, moved
     - -
     - 14; 0, 0, 0, 0
   * - wire length of the touched nets (um)
     - 275.6
     - 665.8
   * - wire length (um), vias
     - 6,906,258.3, 858,860
     - 6,906,648.5, 858,912
   * - setup, func slow / typ / fast
     - 0.310 / 1.795 / 2.388
     - 0.310 / 1.795 / 2.388
   * - hold, func slow / typ / fast
     - 0.263 / 0.174 / 0.106
     - 0.263 / 0.174 / 0.104
   * - setup, shift slow / typ / fast
     - 6.412 / 7.066 / 7.457
     - 6.412 / 7.066 / 7.457
   * - hold, shift slow / typ / fast
     - 0.263 / 0.174 / 0.106
     - 0.263 / 0.174 / 0.104
   * - setup / hold on 0.1.4, func slow, fast
     - 0.274 / 0.237, 2.300 / 0.087
     - 0.274 / 0.237, 2.300 / 0.087
   * - ``ring_in_valid`` hold, fast, hand-off extraction
     - 0.130
     - 0.090
   * - recovery / removal, func slow / typ / fast
     - 5.265 / 1.233, 6.220 / 0.724, 6.757 / 0.456
     - the same
   * - recovery / removal, shift slow / typ / fast
     - 18.036 / 0.395, 19.067 / 0.221, 19.657 / 0.129
     - 18.036 / 0.392, 19.067 / 0.218, 19.657 / 0.127
   * - ring reset tree, recovery / removal slow, fast (tree report)
     - 37.366 / 1.235, 38.349 / 0.460
     - 37.267 / 1.318, 38.304 / 0.503
   * - nets flagged by the coupling estimate, final layout
     - 0
     - 0
   * - power at full load (mW, typical corner, workload)
     - 52.413
     - 52.415
   * - standard-cell power idle / full load (mW), idle ratio
     - 2.709 / 46.645, 5.8%
     - 2.710 / 46.646, 5.8%
   * - static IR drop, VSS
     - 0.358 mV (0.030%)
     - 0.358 mV (0.030%)
   * - bench, processor time of the twelve runs
     - 16.5 s
     - 16.9 s (with the frame cases)
   * - coverage, lines / branches
     - 99.347% / 98.262%
     - 99.348% / 98.262%
   * - mutants, main draw / control logic
     - 93.3% / 95%
     - 93.3% / 95%
   * - DRC markers, router violations, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - frozen: base layers, pins, pin order, outline, TopVia1 to TopMetal2
     - -
     - 8 of 8 equal to 3.1
   * - synthesized cells (sign-off's reference netlist), registers
     - 87,626, 14,319
     - 87,631, 14,320

The 3.2 reference netlist is the 3.1 synthesis with the patch, so it counts
five cells more (the flag and four gates); the layout's cells are those of
3.1, the seven used spares among them. Power
rises by 1.8 uW. Power, IR drop and the wire delays at the slow and fast
corners rest on the kit's nominal extraction model scaled by 1.12 and 0.88,
and are estimates to that extent.

Not checked
-----------

* The ECO's logic in scan: no pattern loads, unloads or covers the flag,
  and the flag's NAND gates are tested only through functional paths.
* A stopped ``ring_clk`` during a ring reset, a glitch of one instance's
  reset near the other's clock edge in a chain, and gate-level simulation
  with delays (the gate runs are without delays).
* The chained case of review row P1 (a write executed in the first
  instance whose return is dropped in the second's reset): the bench holds
  one instance; the case was shown in the review's simulation only.
* Any noise analysis beyond the router's coupling estimate, and the
  spacing of the non-default rules (review row M6 stays open).
* The flow's extraction keeps the database's light via resistances; the
  touched-path figures above use the hand-off extraction, which takes the
  kit's values.
* The kit's density rules, and the SRAMs inside (black boxes).
