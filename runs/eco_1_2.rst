Release 1.2: clock gate test enables on scan_en
==============================================

Release 1.2 moves the test pin of every clock gate of release 1.1 (six
branch gates and 182 register-group gates, ``sg13g2_slgcp_1``) from the
``scan_mode`` tree to the ``scan_en`` tree, as a metal-only ECO on 1.1's
routed database. In 1.1 every gate was held open in scan capture, so its
enable logic could not be tested (design review G1).

The runs below were made on a fresh clone of ``90d44a9`` beside the project
folder, with ``build/`` linked to an empty folder: ``make signoff`` rebuilt
the 1.1 layout (final DEF SHA-256 ``a285dde1...``, the same as the build of
``ed1211a``), ran ``signoff/cda.toml``, the own checks and the views checks,
then ``make eco-signoff``. It ended with exit status 0.

Edit
----

The scan_mode tree held 59 nets, 188 gate test pins, two reset bypass
multiplexers and eight ``scan_out`` gates; the scan_en tree 2,514 nets.
Where a scan_mode net fed only gate test pins, its driving buffer or
inverter moved as a whole onto a scan_en net of the same polarity: 18 such
cells carry 166 gates. The other 22 gates moved one by one. Of the 2,514
scan_en nets, 1,440 had room under the fanout limit of 8 with a slew under
1.0 ns and a load under 0.15 pF at the sign-off's slow RC; each pin went to
the nearest. The 40 moves (pin, old net, new net, gate pins carried,
distance in um), from ``build/eco/route/touched_pins.txt``:

.. code-block:: text

   u_decision.g_entry\[5\].u_recent_gate.u_cell/SCE               net19745               net4153      1    1.5
   u_decision.g_table\[1\].g_branch\[1\].u_amp_gate.u_cell/SCE    _08012_                net3163      1    3.9
   u_decision.u_divider.u_divisor_gate.u_cell/SCE                 u_decision._22033_     net4090      1    4.1
   u_sequencer.u_analysis_count_gate.u_cell/SCE                   net19745               net4164      1    8.2
   u_search.lane\[0\].u_half_gate.u_cell/SCE                      net19723               net4636      1    8.2
   u_decision._43904_/A                                           u_decision._22033_     net4092      1    8.7
   u_reconstruct.g_entry\[2\].u_word_gate.u_cell/SCE              net19725               net2972      1    9.0
   u_decision.u_cordic.u_wide_gate.u_cell/SCE                     net19722               net3000      1   11.6
   u_search.u_best_gate.u_cell/SCE                                u_search._08270_       net4619      1   11.6
   _12562_/A                                                      net19723               net4672      6   12.5
   u_search.lane\[1\].u_half_gate.u_cell/SCE                      net19723               net4672      1   12.5
   u_decision.g_table\[5\].g_branch\[1\].u_amp_gate.u_cell/SCE    _08012_                net3170      1   13.0
   u_decision.u_divider.u_remainder_gate.u_cell/SCE               u_decision._22033_     net4159      1   27.8
   rebuffer19730/A                                                net19721               net19690     5   14.4
   u_reconstruct.u_corr_d_q_gate.u_cell/SCE                       net19722               net3019      1   15.8
   rebuffer19729/A                                                net19721               net19690     7   15.9
   u_reconstruct.u_window_gate.u_cell/SCE                         net19725               net3228      1   16.6
   rebuffer19727/A                                                u_reconstruct._14317_  net2587      5   16.9
   rebuffer19728/A                                                u_reconstruct._14317_  net2587      2   18.3
   u_decision.g_table\[0\].g_branch\[0\].u_amp_gate.u_cell/SCE    _08012_                net3169      1   27.1
   _12566_/A                                                      net19745               net4066      4   18.6
   rebuffer19720/A                                                net19719               net3868     45   18.7
   test_port_buffer18495/A                                        _08016_                net4104      5   21.2
   rebuffer19714/A                                                u_decision._22029_     net4262     35   22.8
   u_decision._43906_/A                                           net19719               net3247      6   23.2
   u_decision.u_limit_gate.u_cell/SCE                             u_decision._22031_     net12281     1   23.8
   u_decision._43892_/A                                           net19719               net3247      6   24.1
   u_reconstruct.u_previous_gate.u_cell/SCE                       net12253               net2963      1   27.1
   u_reconstruct.u_window_power_gate.u_cell/SCE                   net12253               net4591      1   27.4
   u_search_gate.u_cell/SCE                                       net19723               net4631      1   28.4
   u_reconstruct.u_mul_gate.u_cell/SCE                            net12253               net3100      1   30.3
   u_reconstruct.u_corr_d_i_gate.u_cell/SCE                       net19722               net3106      1   33.4
   rebuffer19732/A                                                net19721               net2793      6   34.0
   u_reconstruct.u_corr_s_gate.u_cell/SCE                         net19722               net3012      1   37.3
   rebuffer19731/A                                                net19721               net2793      6   37.8
   rebuffer19726/A                                                u_reconstruct._14317_  net4807      4   41.2
   rebuffer19724/A                                                u_reconstruct._14317_  net2541      8   51.3
   rebuffer19746/A                                                net19713               net4080      4   51.4
   rebuffer19744/A                                                net19713               net3867      6  107.3
   rebuffer19743/A                                                net19713               net3867      6  108.2

The 49 touched nets (``touched_nets.txt``): _08012_ _08016_ net12253 net12281 net19690 net19713 net19719 net19721 net19722 net19723 net19725 net19745 net2541 net2587 net2793 net2963 net2972 net3000 net3012 net3019 net3100 net3106 net3163 net3169 net3170 net3228 net3247 net3867 net3868 net4066 net4080 net4090 net4092 net4104 net4153 net4159 net4164 net4262 net4591 net4619 net4631 net4636 net4672 net4807 u_decision._22029_ u_decision._22031_ u_decision._22033_ u_reconstruct._14317_ u_search._08270_.

Routing held every other net as fixed special wiring. Global routing of the
49 nets had no overflow; detailed routing ended with 0 violations, and two
antenna violations were mended with two jumpers. No cell was added.

.. image:: eco_nets.png
   :width: 520

The touched nets (red) and the 188 clock gates (blue), ``make eco-picture``.

Sign-off
--------

Both configurations gave SIGNOFF PASS, with the lock check passing (the
clone lay beside the locked copy):

.. code-block:: text

   SIGNOFF PASS cda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 818 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS cda_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check held base layers, pins, pin order, outline and TopVia1 to
TopMetal2 with 0 changes; its figures are cells added 0, removed 0, resized
0, moved 0 and nets rerouted 49, against goals of 0, 0, 0, 0 and 49 set
before the first run. The table does not compare the grid's Metal5 straps,
which share their layer with signals; ``eco/compare.py`` compared the whole
SPECIALNETS section (Metal5 and TopMetal1 straps), every component and fill
cell, the pins and every net outside the touched list with 1.1's DEF, and
found them equal. The abstract equals 1.1's in every pin, obstruction and
the outline; only the order of the pins in the file differs.

Own checks on the ECO layout, all passing: scan shift through eight chains
(2,015 x 7 and 214), control outputs known after reset, idle ratio 5.9%,
port-register skew at both corners, no withdrawn macro in 12 netlists,
all 188 test pins on ``scan_en`` (the same query fails 188 of 188 on 1.1),
scan capture of 16 patterns with no differing bit (77,517 held flops load on
1.1), equivalence of the patched RTL in functional mode (and the planted
fault found at ``u_capture.g_bank[0].u_bank.u_macro.A_CLK``), and the views
checks.

Before and after
----------------

Sign-off figures of the two runs on the same build, in ns unless stated:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup, func slow / typ / fast
     - 0.451 / 2.090 / 2.757
     - 0.451 / 2.089 / 2.757
   * - hold, func slow / typ / fast
     - 0.297 / 0.160 / 0.079
     - 0.297 / 0.160 / 0.079
   * - setup, shift slow / typ / fast
     - 6.750 / 7.487 / 7.916
     - 6.485 / 7.487 / 7.916
   * - hold, shift slow / typ / fast
     - 0.297 / 0.160 / 0.079
     - 0.297 / 0.160 / 0.079
   * - timed endpoints
     - 63,258
     - 77,765 (``scan_en`` and capture in shift)
   * - IR drop
     - 0.023%
     - 0.023%
   * - power at full load (mW)
     - 47.236
     - 47.237
   * - idle ratio
     - 5.9%
     - 5.9%
   * - DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - wire length (um)
     - 6,631,491
     - 6,630,460

The shift setup falls because shift mode now times ``scan_en``. With the
ECO's constraints on both layouts (``make eco-report``), the ``scan_en``
tree's worst slew went from 1.058 to 1.228 ns (limit 2.5), its worst load
from 0.166 to 0.190 pF (limit 0.3), and its latest arrival at a flop's scan
pin stayed 31.82 ns (earliest 1.32 ns); the gates' test pins, untimed on
``scan_mode`` in 1.1, now see 1.78 ns earliest and 34.22 ns latest. Setup
and hold at the test pins in shift mode, worst by class:

.. code-block:: text

   class            gates setup_slow setup_fast  hold_slow  hold_fast
   branch               6       6.81      15.81       3.66       1.37
   u_accumulator       10       6.16      15.64      10.14       3.45
   u_corner_turn        1       9.64      17.00       9.27       3.13
   u_decision         102       6.55      15.81       2.93       1.01
   u_reconstruct       23      14.32      18.51       2.42       0.82
   u_result_out         4       8.57      16.46      10.15       3.53
   u_sample_in          2      14.74      18.71       4.64       1.59
   u_search            17      15.51      18.90       2.81       1.02
   u_sequencer         15      10.23      17.16       3.96       1.41
   u_stage_a            4       6.16      15.68       9.40       3.19
   u_stage_b            4       6.14      15.67       9.47       3.22

A first reading of shift mode in the report script gave hold at -0.84 ns on
SRAM inputs: the shift scenes had no parasitics, since a SPEF read for one
corner reached only that corner's functional scene. The script now reads
each scene's extraction, and hold came out as at sign-off.

Not run: the kit's extra DRC rules on the ECO's GDS, equivalence in test
mode, and capture with delays or at speed.

Release run
-----------

``signoff run signoff/cda_eco.toml --release`` on the same build gave
SIGNOFF PASS in 48 minutes (last lines as printed):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 1101 s
   PASS  rtl          7 of 7 items passed, 2132 s
   PASS  lvs          12 of 12 items passed, 2660 s
   PASS  drc          3 of 3 items passed, 2900 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda_eco: 31 passed; not applicable: rebuilt, levels, faults
