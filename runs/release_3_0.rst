Release 3.0
===========

Release 3.0 is the 122.88 MHz speed grade of the block, built from commit
``9ff0b44``. Its RTL, testbench, pins, outline, supply pins and macro
placement are those of release 2.0. The core clock is 8.138 ns in place of
8.68 ns, and the flow changed in five places, each at the cause of one class
of failing paths.

The commit was cloned beside the project folder, ``build/`` was linked to
an empty folder, and ``make signoff SIGNOFF_OPTIONS=--record`` built every
result from the committed files in 34 minutes: synthesis, the
flow to a merged GDS, the hand-off views, the whole
``signoff run signoff/cda.toml`` (which renewed ``runs/signoff.csv``), the
own checks and the views checks. The ``--release`` run followed on the same
build.

Reading at 8.138 ns
-------------------

Release 2.0's routed layout was timed at the new period before any change
(``runs/reading_2_0_at_8138.rst``). Setup failed at the slow corner by
0.297 ns, with 33 endpoints below 0 and 92 below 0.2 ns:

.. code-block:: text

   class                               below 0  below 0.200    worst
   inside u_decision                        19           43   -0.297
   capture_read                             13           37   -0.184
   accumulator_read                          1            4   -0.070
   decision_to_reconstruct                   0            3    0.062
   inside u_reconstruct                      0            1    0.127
   clock_gate_enable (u_decision)            0            3    0.146
   port                                      0            1    0.164

Every class but the capture read had a one-drive gate or repair buffer on a
wire of 80 to 220 fF. The capture read has three cells between the macro
and its register, and its three-cycle latency allows no added stage.

Capture and accumulator reads
-----------------------------

In 2.0 each capture macro's clock pin sat on the same gated branch as its
read register, 0.076 ns ahead of the registers' mean on the slow corner's
late arrivals (0.165 ns for the accumulator macros), and the mux between the
two channels was a one-drive AND-OR on the 442 um hop. Two changes close it
(specification, "Capture read timing"):

* The macros' clock pins leave the register tree before it is built and are
  fed from a branch of their own, tapped on the same gated tree where the
  macros come nearest 0.40 ns ahead of their read registers
  (``flow/macro_clocks.tcl``, ``3ca8827``).
* Every mux cell that drives over 150 um gets a ``sg13g2_buf_4`` beside it
  (``flow/capture_mux.tcl``, ``ce25e08``).

The worst capture path before and after, from sign-off's ``setup.rpt``
(2.0's layout at 8.138 ns, then ``root_buffer_9ff0b44``, the released
flow). The read register of the second path stands in the second channel,
so this is the far bank's path over about 512 um:

.. code-block:: text

                    0.0611    0.0012    3.1754 ^ u_capture.g_bank[0].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1    5.3291    0.0535    6.6509    9.8262 v u_capture.g_bank[0].u_bank.u_macro/A_DOUT[62] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1   29.7186    0.1609    0.2107   10.0369 v rebuffer19023/X (sg13g2_buf_1)
     1   48.0166    0.6724    0.6060   10.6429 ^ u_capture._1056_/Y (sg13g2_a22oi_1)
     1    3.9095    0.1559    0.2184   10.8613 v u_capture._1057_/Y (sg13g2_nand2_1)
                                       -0.1841   slack (VIOLATED)

                    0.0516    0.0022    2.9711 ^ u_capture.g_bank[0].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1   11.2141    0.0640    6.6615    9.6327 v u_capture.g_bank[0].u_bank.u_macro/A_DOUT[3] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1    4.9406    0.1394    0.1283    9.7610 ^ u_capture._0976_/Y (sg13g2_a22oi_1)
     1    4.3436    0.0396    0.1893    9.9503 ^ rebuffer9362/X (sg13g2_buf_4)
     1   49.5799    0.1003    0.1873   10.1376 ^ capture_mux_buffer20776/X (sg13g2_buf_4)
     1    3.5717    0.0660    0.1084   10.2460 v u_capture._1099_/Y (sg13g2_nand2_1)
                                        0.3120   slack (MET)

The mux and the hop take 0.61 ns in place of 1.04 ns, and the macro's clock
arrives 0.20 ns earlier on its own branch. The release build's stage report
of the branches, on its extraction at sign-off's corner capacitance:

.. code-block:: text

   extracted: capture macros 0.330 ns early at the slow corner (macros 2.937 ns, 64 readers 3.267 ns)
   extracted: capture macros 0.120 ns early at the fast corner (macros 1.125 ns, 64 readers 1.246 ns)
   extracted: accumulator macros 0.451 ns early at the slow corner (macros 2.912 ns, 64 readers 3.364 ns)
   extracted: accumulator macros 0.190 ns early at the fast corner (macros 1.126 ns, 64 readers 1.316 ns)

The write side into the macros and hold from their outputs pay for the
amount. In the release build the least setup slack into any of the six
macros is 2.206 ns, and hold from the macro outputs to the read
registers at the fast corner is 2.14 ns on the capture read and
2.083 ns on the accumulator read (the flow's timer for the capture
read, whose worst hold endpoint starts elsewhere at sign-off; sign-off for
the accumulator). 2.0 had 2.165 ns on the accumulator read.

Decision unit
-------------

The 19 failing decision endpoints and the decision-to-reconstruction paths
needed no RTL change. They had met 8.68 ns, so repair had left their weak
drivers; at 8.138 ns repair took them on (``branches_3ca8827``: decision
+0.204 ns). The worst 2.0 path's last stage, the ``sg13g2_a221oi_1`` on
102 fF (1.69 ns), is gone.

Repair still judged the routed nets lighter than sign-off does. Sign-off
extracts the slow corner at 1.12 and the fast at 0.88 times the nominal
capacitance, while the flow estimated and extracted at nominal. The spread
of 2.0's slow-corner setup between layouts of one netlist, 0.124 to
0.256 ns, came from that (``runs/setup_spread.rst``): in each of those
layouts the worst path passes a weak driver whose net leaves the
accumulator channel round a macro at 2.7 to 4.6 times its half perimeter,
which shows only after routing, where the last repair read it 10% light.
The flow now takes sign-off's factors in every estimate and extraction
(``bbd77bd``); setup rose from +0.183 to +0.292 ns and the decision unit
from +0.234 to +0.356 ns at sign-off. A setup margin of 0.3 ns in repair,
tried first on the same netlist, gave +0.011 ns, worse than none, and was
not kept.

The decision unit fills the die centre around the reconstruct unit (placed
picture, ``runs/placed_units.png``). Its long paths start at table-entry
and tap registers that fan out over the whole unit, so a region bound would
not shorten them, and none is used. The decision-to-reconstruction class was
met without moving the entry registers and without a boundary register, so
neither unit's schedule changed. The clock gate enables inside the decision
unit and the ``res_ready`` path, watched since the plan, have
+0.855 and +0.448 ns, against +0.146 and +0.164 ns in the reading.

Resets and clock root
---------------------

The router's coupling estimate had flagged the raw core reset's root at 0.68
of the supply in 2.0 and 0.66 in the first 3.0 layouts. A pulse coupled onto
that wire resets the synchronizer, so each raw reset now gets a
``sg13g2_buf_16`` at least every 250 um (``477583b``): two repeaters over
717 um on the core's, none on the ring's 140 um. The raw root is no longer
flagged. Other nets of the core reset tree still are. In the release build
the estimate named ``tree_core_reset_2_1_net``, a level-2 net, at 0.63 of
the supply at detailed placement, 0.62 after timing repair and 0.68 on the
global routes, and the leaf ``tree_core_reset_1_152_net`` at 0.65 in the
repair on extracted wires. The router's own lines are kept in
``tools/coupling_messages.rst``, and every net that the estimate flags at
each stage is listed in ``runs/coupling_reading_3_0.rst``.

No noise analysis is part of sign-off, so these stand as the router's
estimate.

The first layouts of the grade put a ``sg13g2_buf_2`` at the ``clk`` port,
and its 450 um from the north pin took an antenna diode. The abstract's
largest antenna ratio, at ``clk``, rose from 111 in 2.0 to 520. Each clock
port now drives a ``sg13g2_buf_16`` (``9ff0b44``).

Sign-off
--------

The whole run of ``make signoff SIGNOFF_OPTIONS=--record`` on the clean
build of ``9ff0b44`` (last lines as printed; ``runs/signoff.csv`` is its
record):

.. code-block:: text

   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=87626 ... cell_area_um2=1.8285e+06 wire_length_um=6.9878e+06 power_mw=52.648 period_ns=8.138 setup_slack_ns=0.31195 hold_slack_ns=0.10291 ... max_delays_ns=8.138 slot_cycles_at_32_lanes=37808
   SIGNOFF PASS cda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks and the views checks of the same make run, as printed:

.. code-block:: text

   PASS: scan shift through eight chains of 2015 2015 2015 2015 2015 2015 2015 214 flops
   PASS: res_valid, res_last, ring_out_valid and scan_out known after reset in the RTL and in build/route/final.v
   PASS: idle ratio 6.1%, limit 15.0% (extracted parasitics, propagated clocks)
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
   PASS: views slack: 591 port slacks of the models within the clock spread and 0.03 ns of sign-off
   PASS: views checks

The idle-ratio run printed ``idle ratio: clk period 8.138 ns from
design.json``. Its idle window takes the held testbench's samples, sent
every 30 cycles, which at 122.88 MHz is 4.096 Msps, 6.7% above the chip
rate:

.. code-block:: text

   idle power: idle      sequential 1.056 mW, combinational 0.072 mW, clock 1.717 mW, macros 0.003 mW, standard cells 2.845 mW
   idle power: full-load sequential 20.148 mW, combinational 14.454 mW, clock 12.194 mW, macros 6.505 mW, standard cells 46.796 mW
   idle power: idle 2.845 mW over full load 46.796 mW is 6.1%, limit 15.0% (extracted parasitics, propagated clocks)

Port-register skew, slow and fast corner:

.. code-block:: text

   port skew: clk port registers 213, arrival 2.979 to 3.216 ns, mean 3.114 ns, skew 0.237 ns, farthest 0.135 ns from the mean, limit 0.300 ns
   port skew: clk port registers 213, arrival 1.247 to 1.341 ns, mean 1.293 ns, skew 0.094 ns, farthest 0.048 ns from the mean, limit 0.300 ns

The chains are those of 2.0 (seven of 2,015 flops and one of 214), the spare
check finds every one of the 14,319 flops within 200 um of a cluster (worst
197.1 um), and 4,050 of the 4,133 clock leaf nets drive fewer than eight
pins. Then ``signoff run signoff/cda.toml --release`` on the same build, in
23 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1380 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda: 30 passed; not applicable: frozen, rebuilt, levels, faults

The abstract against 2.0's (``make abstract-compare
OLD_LEF=...`` with the 2.0 release build's ``cda.lef``):

.. code-block:: text

   abstract: 143 pins compared, 0 moved, 0 of another direction or use
   abstract: obstructions the same; outline, site and header the same
   abstract: antenna figures differ on 130 of 143 pins
   abstract: ANTENNAGATEAREA highest 1.4508 (scan_mode) -> 1.4508 (scan_mode)
   abstract: ANTENNADIFFAREA highest 0.7086 (scan_out[7]) -> 1.4136 (scan_out[7])
   abstract: ANTENNAMAXAREACAR highest 110.769867 (clk) -> 63.362352 (clk)
   PASS: abstract pins, obstructions and outline unchanged

The kit's extra DRC rules, which the release run leaves out above 10,000
cells, ran with ``signoff run --only drc`` and ``extra_rules = true`` in a
copy of the configuration that is not kept, on the GDS of a build of the
same flow whose final DEF has the same SHA-256 as the release build's
(``173ea76e...``; the GDS files differ only in their timestamps). They
passed in 56 minutes (3 of 3 items, 3,330 s).

The mutant check lists the three survivors of 2.0 (the corner turn's flush
constant, ``symbols_on`` and ``chip_odd`` without reset); no RTL changed.

Before and after
----------------

Sign-off figures in ns unless stated, from the whole run of the clean build
of 2.0 (``a264018``) and of 3.0 (``9ff0b44``). Macro branch amounts,
recovery and removal are the worst over all paths at sign-off; idle power is
the idle-ratio script's on each routed database.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (8.68 ns)
     - 3.0 (8.138 ns)
   * - setup, func slow / typ / fast
     - 0.245 / 2.005 / 2.733
     - 0.312 / 1.593 / 2.244
   * - hold, func slow / typ / fast
     - 0.310 / 0.196 / 0.109
     - 0.324 / 0.202 / 0.103
   * - setup, shift slow / typ / fast
     - 6.872 / 7.554 / 7.965
     - 6.357 / 7.037 / 7.437
   * - hold, shift slow / typ / fast
     - 0.310 / 0.196 / 0.109
     - 0.324 / 0.202 / 0.103
   * - capture read setup, slow
     - 0.358 (-0.184 at 8.138 ns)
     - 0.312
   * - accumulator read setup, slow
     - 0.472 (-0.070 at 8.138 ns)
     - 0.911
   * - capture macros early, slow / fast (flow's report)
     - 0.076 / not measured
     - 0.330 / 0.120
   * - accumulator macros early, slow / fast (flow's report)
     - 0.165 / not measured
     - 0.451 / 0.190
   * - least setup into the macros, slow
     - 2.149
     - 2.206
   * - hold from the accumulator macros, fast
     - 2.165
     - 2.083
   * - recovery, func slow / typ / fast
     - 5.679 / 6.665 / 7.208
     - 4.900 / 5.935 / 6.526
   * - removal, func slow / typ / fast
     - 1.223 / 0.758 / 0.486
     - 1.253 / 0.755 / 0.477
   * - removal, shift slow / typ / fast (raw reset inputs)
     - 0.337 / 0.218 / 0.136
     - 0.407 / 0.226 / 0.131
   * - cells synthesized, flops
     - 87,677, 14,319, plus 1,200 spares
     - 87,626, 14,319, plus 1,200 spares
   * - cell area (um2)
     - 1,800,430
     - 1,828,518
   * - utilization, floorplan / routed
     - 53.96% / 62.3%
     - 53.94% / 62.9%
   * - wire length (um)
     - 6,795,800
     - 6,987,800
   * - static IR drop, VSS / VDD
     - 0.027% / 0.017%
     - 0.034% / 0.017%
   * - power at full load (mW, typical corner, workload)
     - 48.005
     - 52.648
   * - standard-cell power idle / full load (mW), idle ratio
     - 2.450 / 42.298, 5.8%
     - 2.845 / 46.796, 6.1%
   * - slot cycles at 32 lanes (at 16 lanes)
     - 37,808 (42,119)
     - 37,808 (42,119)
   * - DRC markers, antenna violations
     - 0, 0
     - 0, 0

Recovery at the slow corner fell from 5.679 to 4.900 ns with the shorter
period and the raw core reset's repeaters. Removal in shift mode at the raw
reset inputs changed by under 0.07 ns. The 2.0 accumulator hold is the
worst path from its macro outputs; 3.0's is sign-off's too. The macro
amounts of 2.0 come from the same report, run on 2.0's routed database and
its extraction.

Not checked
-----------

* Any noise or crosstalk analysis. The router's coupling estimate flags the
  reset nets above.
* Scan capture with delays or at speed, a pattern set or fault coverage; the
  reset trees are not tested by scan.
* The kit's density rules, and the SRAMs inside (black boxes).
* The held testbench's idle window sends a sample every 30 cycles, the
  115.2 MHz chip spacing. At 122.88 MHz that is 4.096 Msps, 6.7% above the
  chip rate, so the idle figure errs toward more activity.
* A reset release with the pin swept across a clock edge (design review K2)
  and the ring-reset window of K7; the testbench is held in this release.
