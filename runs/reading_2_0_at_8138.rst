Release 2.0 read at 8.138 ns
============================

Before any change for the 122.88 MHz grade, the routed layout of release 2.0
was timed against the new period. The layout is the final DEF of the clean
build of ``a264018`` (SHA-256 ``159829b6...``, the release 2.0 layout), and
the constraints are those of this commit, whose only change to timing is the
core period of 8.138 ns read from ``design.json``. The run was
``signoff run signoff/cda.toml --only slack --out build/signoff-read20``, which
extracts the layout again and times both modes at every corner.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 197 s
           fail setup/func/slow_1p08V_125C: -0.29717 ns (at least 0), u_decision.ent_level[2][1]$_DFF_PP0_/Q to u_decision.ent_child1[142]$_DFF_P_/D; 33 of 29348 endpoints miss, by 2.593 ns in all
   figures: period_ns=8.138 setup_slack_ns=-0.29717 hold_slack_ns=0.10876

Only setup in functional mode at the slow corner fails. Hold (+0.109 ns),
recovery, removal, the typical and fast corners and shift mode pass.

Endpoints by class
------------------

``scripts/slack_table.py`` sorts the per-endpoint setup slack that sign-off
wrote (``timing/func/slow_1p08V_125C/sta.tsv``) by the unit of each end and
the kind of path. Endpoints below 0.2 ns at 8.138 ns had less than 0.742 ns at
8.68 ns.

.. code-block:: text

   slack table: 29348 setup endpoints, 33 below 0, 92 below 0.200 ns
   class                               below 0  below 0.200    worst  worst path
   inside u_decision                        19           43   -0.297  u_decision.ent_level[2][1]$_DFF_PP0_/Q -> u_decision.ent_child1[142]$_DFF_P_/D
   capture_read                             13           37   -0.184  u_capture.g_bank[0].u_bank.u_macro/A_DOUT[62] -> u_capture.rd_data[62]$_DFF_P_/D
   accumulator_read                          1            4   -0.070  u_accumulator.u_power.u_macro/A_DOUT[11] -> u_accumulator.power_read[11]$_DFF_P_/D
   decision_to_reconstruct                   0            3    0.062  u_decision.g_tap[6].held_i[2]$_DFF_P_/Q -> u_reconstruct.g_entry[3].word[63]$_DFF_P_/D
   inside u_reconstruct                      0            1    0.127  u_reconstruct.g_entry[7].word[2]$_DFF_P_/Q -> u_reconstruct.ideal_q[3]$_DFF_P_/D
   clock_gate_enable (u_decision)            0            3    0.146  u_decision.entry_index[1]$_DFFE_PP0P_/Q -> u_decision.g_table[3].u_code_gate.u_cell/GATE
   port                                      0            1    0.164  res_ready -> u_result_out.issue_beat[8]$_DFFE_PP0P_/D

Worst path of each class
------------------------

The decision and capture paths are quoted from sign-off's ``setup.rpt``. The
others are from the flow's timer (``scripts/slack_classes.tcl`` on the same
layout and sign-off's slow SPEF), which reads the kit's own Liberty
(revision 0.1.4) where sign-off reads the flow platform's copy (0.1.3), and
comes out 0.02 to 0.24 ns more pessimistic on these paths. Each path is cut
to the stages that take the time.

Decision unit, -0.297 ns. Twenty levels of logic from a table entry's level
to a child sum, ending in a one-drive AND-OR gate on a 102 fF wire:

.. code-block:: text

     6   30.5088    0.1215    0.4534    3.8407 v u_decision.ent_level[2][1]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
     4   47.9246    0.6252    0.5489    6.3475 ^ u_decision._34181_/Y (sg13g2_nor2_1)
     2    9.1295    0.1305    0.1727    9.0199 v u_decision._43609_/Y (sg13g2_a21oi_1)
     1  101.9898    2.0224    1.6932   10.7131 ^ u_decision._43610_/Y (sg13g2_a221oi_1)
                    2.0230    0.0292   10.7423 ^ u_decision.ent_child1[142]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                             -0.6772   10.4452   library setup time
                                       -0.2972   slack (VIOLATED)

Capture read, -0.184 ns. The macro's clock pin and the read register sit on
the same gated branch (3.175 and 2.936 ns, late and early), the clock to
output is 6.651 ns, and the bank-select mux is a one-drive AND-OR on a 48 fF
wire behind a one-drive repair buffer:

.. code-block:: text

                    0.0611    0.0012    3.1754 ^ u_capture.g_bank[0].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1    5.3291    0.0535    6.6509    9.8262 v u_capture.g_bank[0].u_bank.u_macro/A_DOUT[62] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1   29.7186    0.1609    0.2107   10.0369 v rebuffer19023/X (sg13g2_buf_1)
     1   48.0166    0.6724    0.6060   10.6429 ^ u_capture._1056_/Y (sg13g2_a22oi_1)
     1    3.9095    0.1559    0.2184   10.8613 v u_capture._1057_/Y (sg13g2_nand2_1)
                    0.0854    0.0013   11.0736 ^ u_capture.rd_data[62]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                       -0.1841   slack (VIOLATED)

Accumulator read, -0.095 ns in the flow's timer (-0.070 ns at sign-off).
The macro is clocked at 3.047 ns, its read register through a further gate
at 3.057 ns, and the read data leave through a two-drive repair buffer on a
222 fF wire:

.. code-block:: text

     2    0.015    0.064    0.135    3.047 ^ clkbuf_leaf_41__03604_/X (sg13g2_buf_2)
     1    0.009    0.078    6.939    9.987 ^ u_accumulator.u_power.u_macro/A_DOUT[11] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     1    0.222    0.708    0.577   10.564 ^ rebuffer13002/X (sg13g2_buf_2)

Decision to reconstruction, +0.062 ns at sign-off. A tap register drives a
one-drive repair buffer on 109 fF before the reconstruction unit's entry
logic:

.. code-block:: text

     1    0.004    0.052    0.351    3.747 v u_decision.g_tap[6].held_i[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     4    0.109    0.563    0.507    4.254 v rebuffer5574/X (sg13g2_buf_1)
     6    0.075    0.210    0.479    4.733 v rebuffer5575/X (sg13g2_buf_2)

Inside the reconstruction unit, +0.127 ns at sign-off. An entry word's
one-drive XOR drives 82 fF with a 1.08 ns slew:

.. code-block:: text

     4    0.086    0.296    0.592    3.921 ^ u_reconstruct.g_entry[7].word[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1    0.082    1.077    1.008    4.929 ^ u_reconstruct._14998_/X (sg13g2_xor2_1)

Reading
-------

Every class but the capture read has the same weak point: a one-drive gate
or repair buffer on a wire of 80 to 220 fF, taking 0.5 to 1.7 ns where a
sized driver would take well under half of that. These paths met 8.68 ns, so
repair, which aims at zero slack, never looked at them. The capture read is
the one class whose logic is already minimal, three cells between the
macro and the register, so it is taken on by clocking the macros early.
