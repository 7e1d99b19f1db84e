Placement at 32 lanes after pipelining
======================================

The RTL of commit ``a08b61a`` (the squarer write-back, the search metric and
the rotator products pipelined, and the reconstruct unit rebuilt) was
synthesized at ``LANES`` = 32, then taken through the floorplan, scan swap and
stitching, global placement, repair of slew and fan-out, and detailed
placement. Timing was read at the slow corner (1.08 V, 125 C) with ideal
clocks, 0.26 ns setup uncertainty, the 5% derate of the constraints and
placement parasitics. No timing repair ran. The placed netlist was proved
equal to the RTL (47 s).

Size
----

Synthesis gave 109,316 cells (15,583 registers) and 1.65 mm2 of standard
cells. The core came out at 2,642.40 x 1,890.00 um for 53.9% at the
floorplan, and detailed placement ended at 121,168 instances (the eight
macros, scan AND gates and repair buffers included) and 2,988,446 um2, 60%
of the core. That is 3.8 times the planned 32,000 cells.

Synthesis optimizes across the unit borders, so the counts per unit are
close but not exact.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``cda_decision`` (with ``cda_cordic`` 3,459 and ``cda_divider`` 1,282)
     - 33,691
   * - ``cda_search``
     - 24,185
   * - ``cda_reconstruct``
     - 19,603
   * - ``cda_fwht`` (stage A, stage B)
     - 4,502 and 5,449
   * - ``cda_rotator``
     - 6,211
   * - ``cda_accumulator``
     - 5,751
   * - ``cda_sequencer``
     - 3,036
   * - ``cda_result_out``
     - 2,073
   * - others (ring, crossings, capture, corner turn, scrambler,
       descrambler, sample input, clock gates, reset synchronizers, top)
     - 4,815

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - WNS (ns)
     - -1.265
     - -0.38
   * - TNS (ns)
     - -27.22
     - -0.67
   * - worst hold (ns, ideal clocks)
     - -0.59
     - -0.63
   * - global placement overflow
     - 0.100
     - 0.0988

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - slack (ns)
   * - capture read
     - ``u_capture.g_bank[3].u_bank.u_macro/A_DOUT[63]`` to
       ``u_capture.rd_data[63]``
     - +0.046
   * - accumulator read
     - ``u_accumulator.u_power.u_macro`` to ``u_accumulator.power_read[8]``
     - +0.791
   * - rotator
     - ``u_rotator.table_sin[8]`` to ``u_rotator.part_sin_high_q[23]``
     - +0.792
   * - squarers
     - ``u_accumulator.s3_square[1]`` to ``u_accumulator.e_carry``
     - +0.484
   * - lane fan-out
     - ``u_search.group_valid[0]`` to ``u_search.acc_i[3][25]``
     - +0.941

The pipelining closed the squarer, metric and rotator paths. The two failing
endpoints lie outside the five classes: the operand register of the decision
unit's shared multiplier (``u_decision.entry_index[0]`` to
``u_decision.mul_a[8]``, -0.38 ns, and ``mul_a[5]``, -0.29 ns), where the
entry index selects among the eight code-table entries. The worst hold path
runs from ``u_accumulator.power_wdata[10]`` into the power macro, whose data
hold the ideal clock does not cover. It is left to hold repair after the
clock tree.

Capture read
------------

The worst capture read, in full::

   Fanout   Cap    Slew   Delay    Time   Description
                  0.000   0.000   0.000   clock clk (rise edge)
                          0.000   0.000   clock network delay (ideal)
                  0.000   0.000   0.000 ^ u_capture.g_bank[3].u_bank.u_macro/A_CLK
        1  0.015  0.076   6.655   6.655 v u_capture.g_bank[3].u_bank.u_macro/A_DOUT[63]
        1  0.081  1.068   0.852   7.507 ^ u_capture._1090_/Y (sg13g2_a22oi_1)
        1  0.011  0.290   0.427   7.934 v u_capture._1091_/Y (sg13g2_nand2_1)
                  0.290   0.001   7.935 v u_capture.rd_data[63]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                  7.935   data arrival time
                          8.680   8.680   clock clk (rise edge)
                         -0.260   8.420   clock uncertainty
                         -0.439   7.981   library setup time
                                  7.981   data required time
                                  0.046   slack (MET)

The derated macro delay (6.66 ns) is inside the specification's budget. Of
the 1.28 ns after it, the first mux level takes 0.85 ns, because its
``sg13g2_a22oi_1`` drives 81 fF of wire from bank 3 across to the read
register at a slew of 1.07 ns, and the scan flop's setup grows to 0.44 ns
behind it. The cells are of the smallest drive because no timing repair has
run, so 46 ps is all that is left. Timing repair at placement, or the read
register placed in the channel of banks 2 and 3 as the specification plans,
is the next step. The useful-skew reserve of the capture macros' clock pins
stays unused.

Before this run, the same RTL synthesized with every unit kept at its RTL
ports (for a unit-by-unit proof that was then not needed) placed with the
capture read at -0.31 ns, where two minimum buffers and a
``sg13g2_nand2_1`` drove 80 fF each. The capture read therefore moves by
about 0.35 ns between placements of the same logic.

Not run
-------

Clock tree, timing repair, routing and DRC were not run, so the DRC count is
not known. Hold was read with ideal clocks only, at the slow corner only.
