Slack on both cell library revisions
====================================

Sign-off times the standard cells with the flow platform's Liberty, revision
0.1.3. Repair and the hand-off timing models use the kit's own copy, revision
0.1.4. ``make lib-revisions`` times the final layout on both revisions at the
slow and the fast corner in both modes, setup and hold, and fails when any
slack is below 0, when a run does not finish or when a figure cannot be
read. Each of the eight runs is a router session of its own with one
corner's libraries (``scripts/lib_revisions.tcl``), four at a time.

Each run reads the extraction at sign-off's factor for its corner (1.12 slow,
0.88 fast). By default these are the hand-off SPEF files of the final layout
(``build/views``), which are extracted as sign-off extracts, with the kit's
via resistances. You can give other files with ``SPEF_SLOW`` and
``SPEF_FAST``, and another database with ``DB``, and the run refuses a SPEF
whose capacitance unit does not carry the corner's factor. The memories are
read as sign-off reads them in both revisions, the platform's view of the
512x64 and 256x48 macros and the kit's view of the two-port 512x32, of which
the platform has none. The two revisions then differ in the standard cells
alone. The mode's SDC is read behind the built tree with propagated clocks,
and the derate is 5% early and late on cells and nets.

The table and the logs go to ``build/checks/lib_revisions``.

Release 3.0 layout
------------------

The target was run on the routed database of the release 3.0 build of
``9ff0b44`` (final DEF ``173ea76e...``), with that build's hand-off SPEF
files and run-time memory lists. ``REL30`` stands for that build's folder::

   make lib-revisions DB=REL30/route/final.odb TECH=REL30/tech \
       SPEF_SLOW=REL30/views/cda_slow_1p08V_125C.spef \
       SPEF_FAST=REL30/views/cda_fast_1p32V_m40C.spef

It passed in about 15 seconds. Slack in ns on the release 3.0 layout:

.. list-table::
   :header-rows: 1

   * - revision
     - corner
     - mode
     - setup
     - hold
     - worst setup endpoint
     - worst hold endpoint
   * - 0.1.3
     - slow
     - func
     - 0.311
     - 0.324
     - ``u_capture.rd_data[3]``
     - ``u_accumulator.u_error.u_macro/B_DIN[27]``
   * - 0.1.3
     - slow
     - shift
     - 6.356
     - 0.324
     - ``u_ring_node.ring_out_data[0]``
     - ``u_accumulator.u_error.u_macro/B_DIN[27]``
   * - 0.1.3
     - fast
     - func
     - 2.244
     - 0.103
     - ``u_result_out.issue_beat[5]``
     - ``u_corner_turn.b_q[0]`` (scan input)
   * - 0.1.3
     - fast
     - shift
     - 7.437
     - 0.103
     - ``u_ring_node.ring_out_data[0]``
     - ``u_corner_turn.b_q[0]`` (scan input)
   * - 0.1.4
     - slow
     - func
     - 0.170
     - 0.292
     - ``u_decision.ent_count[79]``
     - ``u_accumulator.u_error.u_macro/B_DIN[27]``
   * - 0.1.4
     - slow
     - shift
     - 6.315
     - 0.292
     - ``u_ring_node.ring_out_data[0]``
     - ``u_accumulator.u_error.u_macro/B_DIN[27]``
   * - 0.1.4
     - fast
     - func
     - 2.161
     - 0.089
     - ``u_result_out.issue_beat[5]``
     - ``u_search.half_q[348]``
   * - 0.1.4
     - fast
     - shift
     - 7.414
     - 0.089
     - ``u_ring_node.ring_out_data[0]``
     - ``u_search.half_q[348]``

Total negative slack is 0 in every run. The 0.1.3 rows agree with the
release build's own sign-off run within 1 ps (setup 0.31195, 6.35661,
2.24422 and 7.43657 ns, hold 0.32367 and 0.10291 ns). With 0.1.4 the
worst setup path at the slow corner moves from the capture read to the
decision unit, 0.141 ns lower, and the fast corner's hold falls by
0.014 ns.

Ports
-----

Worst slack of each port group on the release 3.0 layout, setup / hold in
ns. Functional mode times no scan port, since it holds the scan inputs by
case analysis and sets no delay on ``scan_out``.

.. list-table::
   :header-rows: 1

   * - group
     - slow func, 0.1.3
     - slow func, 0.1.4
     - fast func, 0.1.3
     - fast func, 0.1.4
   * - ``smp_*`` inputs
     - 0.833 / 0.431
     - 0.633 / 0.360
     - 2.877 / 0.190
     - 2.750 / 0.152
   * - ``res_ready``
     - 0.448 / 0.446
     - 0.308 / 0.371
     - 2.244 / 0.225
     - 2.161 / 0.184
   * - ``res_*`` outputs
     - 2.171 / 0.590
     - 2.274 / 0.692
     - 3.066 / 0.161
     - 3.033 / 0.128
   * - ``ring_*`` inputs
     - 7.557 / 0.405
     - 7.553 / 0.380
     - 7.905 / 0.134
     - 7.902 / 0.120
   * - ``ring_*`` outputs
     - 20.246 / 0.493
     - 20.231 / 0.479
     - 20.701 / 0.168
     - 20.692 / 0.160

.. list-table::
   :header-rows: 1

   * - group
     - slow shift, 0.1.3
     - slow shift, 0.1.4
     - fast shift, 0.1.3
     - fast shift, 0.1.4
   * - ``scan_*`` inputs
     - 15.445 / 0.566
     - 15.376 / 0.492
     - 18.418 / 0.194
     - 18.352 / 0.150
   * - ``scan_out``
     - 17.317 / 0.672
     - 17.237 / 0.502
     - 19.611 / 0.177
     - 19.508 / 0.193

In shift mode the ``smp_*``, ``res_*`` and ``ring_*`` groups keep their
functional hold slack (the ``ring_*`` inputs within 3 ps) and have 17.2 to
20.7 ns of setup on both revisions (``table.txt``).

The difference, 0.1.4 less 0.1.3, setup / hold in ns:

.. list-table::
   :header-rows: 1

   * - group
     - slow func
     - fast func
     - slow shift
     - fast shift
   * - ``smp_*`` inputs
     - -0.200 / -0.071
     - -0.127 / -0.038
     - -0.200 / -0.071
     - -0.127 / -0.038
   * - ``res_ready``
     - -0.140 / -0.075
     - -0.083 / -0.041
     - -0.140 / -0.075
     - -0.083 / -0.041
   * - ``res_*`` outputs
     - +0.103 / +0.102
     - -0.033 / -0.033
     - +0.103 / +0.102
     - -0.033 / -0.033
   * - ``ring_*`` inputs
     - -0.004 / -0.025
     - -0.003 / -0.014
     - -0.033 / -0.025
     - -0.020 / -0.013
   * - ``ring_*`` outputs
     - -0.015 / -0.014
     - -0.009 / -0.008
     - -0.015 / -0.014
     - -0.009 / -0.008
   * - ``scan_*`` inputs
     - untimed
     - untimed
     - -0.069 / -0.074
     - -0.066 / -0.044
   * - ``scan_out``
     - untimed
     - untimed
     - -0.080 / -0.170
     - -0.103 / +0.016

Note that part of each ``clk`` port's difference is not in its own path. The
constraints count the port delays from the register nearest the mean clock
arrival, and each revision's delays pick another one. At the slow corner
the 202 ``clk`` port delays count from ``u_decision.acc_x[36]`` on 0.1.3
and from ``u_result_out.fifo[99]`` on 0.1.4, and at the fast corner from
``u_corner_turn.b_i[21]`` and ``u_decision.u_divider.bit_index[0]``. The
``ring_clk`` reference is the same register on both. On 0.1.4 at the slow
corner the reference shares the gated branch of ``u_result_gate`` with the
result registers, so the reconvergence credit on the ``res_*`` outputs rises
from 0.078 to 0.250 ns. That is why those outputs gain on both setup and
hold at the slow corner, where the other groups lose.

Flow, sign-off and this check
-----------------------------

The last repair of the 3.0 build printed, on the router's extraction at
sign-off's factors with 0.1.4 (``build/route/eco.log``)::

   extracted: func slow setup worst slack 0.26
   extracted: func slow hold worst slack 0.25
   extracted: func fast setup worst slack 2.20
   extracted: func fast hold worst slack 0.10

Sign-off read +0.312 ns setup and +0.103 ns hold on 0.1.3 with its own
extraction. The same check on the route stage's SPEF files
(``SPEF_SLOW=REL30/route/eco.cap1.12.spef``,
``SPEF_FAST=REL30/route/eco.cap0.88.spef``) gives 0.263 / 0.253 slow and
2.202 / 0.097 fast on 0.1.4, the flow's figures, and 0.311 / 0.320 and
2.284 / 0.109 on 0.1.3. The timers agree on the same inputs, so the gap
lies in the library and in the extraction.

The two extractions use the same rules file. The router's database carries
the via layers' resistance at a tenth of the kit's LEF (2.0 ohm on Via1 to
Via4, 0.4 and 0.22 ohm on the top vias), and the flow extracts with those
values. Sign-off and the hand-off extraction set the LEF's values (20 ohm,
4 and 2.2) first. Setup slack in ns of the two worst paths, at the slow
corner in functional mode:

.. list-table::
   :header-rows: 1

   * - extraction
     - ``u_decision.ent_count[79]``, 0.1.3
     - same, 0.1.4
     - ``u_capture.rd_data[3]``, 0.1.3
     - same, 0.1.4
   * - hand-off SPEF, as sign-off extracts
     - 0.322
     - 0.170
     - 0.311
     - 0.285
   * - route stage SPEF
     - 0.412
     - 0.263
     - 0.311
     - 0.286
   * - router's extraction with the LEF's via resistances
     - 0.329
     - 0.178
     - 0.310
     - 0.284

On the decision path, 0.1.4 costs 0.15 ns and the light vias give back
0.09 ns, of which 0.085 ns is the via resistance and the rest the other
extractor. The capture read stays within 2 ps on every extraction. The
flow's last figure of +0.26 ns therefore matches sign-off's +0.312 ns only
because the two offsets cancel in part, and the hand-off models, which use
the sign-off extraction and 0.1.4, see +0.170 ns.

Failing run
-----------

``make lib-revisions-bad`` times 0.1.3 at the slow corner in functional mode
with a derate of 25% and passes only when the table refuses that run for its
setup slack. On the release 3.0 layout::

   lib revisions: 0.1.3 slow func: setup wns -1.4943 tns -1126.958 endpoint u_reconstruct.g_entry[7].word[63]$_DFF_P_/D from u_decision.g_tap[4].late_q[16]$_DFF_P_/Q
   FAIL: lib revisions: 0.1.3 slow func setup slack -1.494 below 0 at u_reconstruct.g_entry[7].word[63]$_DFF_P_/D
   PASS: the table refuses the run derated by 25% for its setup slack

With the fast corner's SPEF given as ``SPEF_SLOW``, the four slow runs
stopped on the capacitance unit and the target failed with ``ended with
status 1`` for each.

Not checked
-----------

* The typical corner and pulse width. Recovery and removal count among the
  late and early checks, and none of them is the worst in any run.
* Slew, capacitance and fanout limits, which this check does not read. The
  platform's memory views give the output pins' maximum capacitance in
  farads (6.4e-14), where the kit's give 0.064 pF.
* The figures of the sections above come from the release 3.0 layout. The
  release 3.1 layout is read in the section below, by ``make signoff``,
  which runs this check, not by the separate commands above.

Release 3.1 layout
------------------

``make signoff`` on the clean build of ``13d07f9`` (final DEF
``9de79fed...``) ran the check on its own final database and hand-off SPEF
files, and printed::

   PASS: setup and hold at least 0 on both cell revisions, both corners and both modes

Slack in ns on the release 3.1 layout (``build/checks/lib_revisions/table.txt``):

.. list-table::
   :header-rows: 1

   * - revision
     - corner
     - mode
     - setup
     - hold
     - worst setup endpoint
     - worst hold endpoint
   * - 0.1.3
     - slow
     - func
     - 0.309
     - 0.263
     - ``u_capture.rd_data[52]``
     - ``u_accumulator.u_power.u_macro/B_DIN[26]``
   * - 0.1.3
     - slow
     - shift
     - 6.412
     - 0.263
     - ``u_ring_node.ring_out_data[1]``
     - ``u_accumulator.u_power.u_macro/B_DIN[26]``
   * - 0.1.3
     - fast
     - func
     - 2.388
     - 0.105
     - ``u_result_out.issue_beat[8]``
     - ``u_search.half_i[64]`` (scan input)
   * - 0.1.3
     - fast
     - shift
     - 7.457
     - 0.105
     - ``u_ring_node.ring_out_data[1]``
     - ``u_search.half_i[64]`` (scan input)
   * - 0.1.4
     - slow
     - func
     - 0.274
     - 0.237
     - ``u_decision.ent_sum[167]``
     - ``u_accumulator.u_power.u_macro/B_DIN[26]``
   * - 0.1.4
     - slow
     - shift
     - 6.375
     - 0.237
     - ``u_ring_node.ring_out_data[1]``
     - ``u_accumulator.u_power.u_macro/B_DIN[26]``
   * - 0.1.4
     - fast
     - func
     - 2.300
     - 0.087
     - ``u_result_out.issue_beat[8]``
     - ``u_decision.power_limit[28]`` (scan input)
   * - 0.1.4
     - fast
     - shift
     - 7.438
     - 0.087
     - ``u_ring_node.ring_out_data[1]``
     - ``u_decision.power_limit[28]`` (scan input)

Total negative slack is 0 in every run. The 0.1.3 rows agree with the
whole sign-off run of the same build within 2 ps (setup 0.310, 6.412, 2.388
and 7.457 ns, hold 0.263 and 0.106 ns). With 0.1.4 the worst setup at
the slow corner moves from the capture read (0.309 ns) to the decision
unit (0.274 ns), 0.035 ns lower, where on 3.0 it fell by 0.141 ns.

Worst port slack on the 3.1 layout, setup / hold in ns, and the difference
0.1.4 less 0.1.3:

.. list-table::
   :header-rows: 1

   * - group
     - slow func, 0.1.3 / 0.1.4
     - fast func, 0.1.3 / 0.1.4
     - difference, slow / fast func
   * - ``smp_*`` inputs
     - 0.970 / 0.404, 0.847 / 0.337
     - 2.939 / 0.198, 2.860 / 0.162
     - -0.123 / -0.067, -0.079 / -0.036
   * - ``res_ready``
     - 0.748 / 0.458, 0.595 / 0.377
     - 2.388 / 0.212, 2.300 / 0.167
     - -0.153 / -0.081, -0.088 / -0.045
   * - ``res_*`` outputs
     - 2.181 / 0.611, 2.143 / 0.569
     - 3.075 / 0.161, 3.042 / 0.124
     - -0.038 / -0.042, -0.033 / -0.037
   * - ``ring_*`` inputs
     - 7.567 / 0.392, 7.563 / 0.366
     - 7.907 / 0.131, 7.905 / 0.118
     - -0.004 / -0.026, -0.002 / -0.013
   * - ``ring_*`` outputs
     - 20.189 / 0.513, 20.175 / 0.501
     - 20.686 / 0.171, 20.677 / 0.162
     - -0.014 / -0.012, -0.009 / -0.009

.. list-table::
   :header-rows: 1

   * - group
     - slow shift, 0.1.3 / 0.1.4
     - fast shift, 0.1.3 / 0.1.4
     - difference, slow / fast shift
   * - ``scan_*`` inputs
     - 14.837 / 0.508, 14.758 / 0.434
     - 17.678 / 0.182, 17.618 / 0.137
     - -0.079 / -0.074, -0.060 / -0.045
   * - ``scan_out``
     - 17.522 / 0.653, 17.419 / 0.714
     - 19.617 / 0.224, 19.567 / 0.200
     - -0.103 / +0.061, -0.050 / -0.024

Every group reads less slack on 0.1.4, apart from ``scan_out`` hold in shift
mode at the slow corner. The ``res_*`` outputs lose on 0.1.4 here, where on
3.0 they gained at the slow corner. The ``clk`` port delays count from
``u_search.half_q[402]`` on 0.1.3 and from ``u_decision.ent_child1[161]`` on
0.1.4 at the slow corner, and from ``u_reconstruct.g_entry[2].pending_word[58]``
and ``u_decision.queue_data[135]`` at the fast corner. Whether either
reference shares a gated branch with the result registers on this layout
was not traced.

The flow's last repair printed, on its own extraction with 0.1.4
(``build/route/eco.log``)::

   extracted: func slow setup worst slack 0.25
   extracted: func slow hold worst slack 0.24
   extracted: func fast setup worst slack 2.34
   extracted: func fast hold worst slack 0.10

The flow still extracts with the database's light via resistances, so its
figures lie up to about 0.09 ns above the hand-off extraction's on paths
with many vias, as measured on 3.0 above. It was not changed in release 3.1.
