Placement at 16 lanes
=====================

The same RTL as the 32-lane run (commit ``a08b61a``) was synthesized at
``LANES`` = 16, the low end of the accepted range, and taken through the same
stages with the same settings: floorplan at 54% and 1.4:1, scan swap and
stitching, global placement, repair of slew and fan-out and detailed
placement. Timing was read at the slow corner with ideal clocks, 0.26 ns
setup uncertainty, the 5% derate and placement parasitics. No timing repair
ran.

Size
----

Synthesis gave 98,033 cells (13,767 registers) and 1.47 mm2 of standard
cells. The core came out at 2,550.72 x 1,821.96 um for 54.0% at the
floorplan, and detailed placement ended at 109,215 instances and
2,774,215 um2, 60% of the core. The placed netlist was proved equal to the
RTL (46 s).

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 16 lanes
     - cells at 32 lanes
   * - ``cda_decision`` (with ``cda_cordic`` and ``cda_divider``)
     - 33,609
     - 33,691
   * - ``cda_search``
     - 13,095
     - 24,185
   * - ``cda_reconstruct``
     - 19,531
     - 19,603
   * - ``cda_fwht`` (stage A, stage B)
     - 4,446 and 5,399
     - 4,502 and 5,449
   * - ``cda_rotator``
     - 6,235
     - 6,211
   * - ``cda_accumulator``
     - 5,799
     - 5,751
   * - ``cda_sequencer``
     - 3,060
     - 3,036
   * - ``cda_result_out``
     - 2,108
     - 2,073
   * - others
     - 4,751
     - 4,815
   * - total after synthesis
     - 98,033
     - 109,316
   * - instances after placement
     - 109,215
     - 121,168

Halving the lanes takes 11,100 cells out of the search unit and leaves the
rest of the block as it was. Of the accepted range, 16 lanes comes nearest to
the planned 32,000 placed cells, but it is still 3.4 times that figure. The
units outside the search already hold about 85,000 cells, so no lane count
reaches the plan, and the size has to come from the decision and
reconstruct units.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - 16 lanes
     - 32 lanes
   * - WNS (ns)
     - 0.00
     - -0.38
   * - TNS (ns)
     - 0.00
     - -0.67
   * - worst hold (ns, ideal clocks)
     - -0.57
     - -0.63
   * - global placement overflow
     - 0.0996
     - 0.0988

.. list-table::
   :header-rows: 1

   * - class
     - worst path at 16 lanes
     - slack (ns)
   * - capture read
     - ``u_capture.g_bank[3].u_bank.u_macro/A_DOUT[53]`` to
       ``u_capture.rd_data[53]``
     - +0.016
   * - accumulator read
     - ``u_accumulator.u_power.u_macro`` to ``u_accumulator.power_read[4]``
     - +0.222
   * - rotator
     - ``u_rotator.part_cos_high_i[2]`` to ``u_rotator.rot_i[17]``
     - +0.001
   * - squarers
     - ``u_accumulator.s3_square[0]`` to ``u_accumulator.e_low[27]``
     - +1.432
   * - lane fan-out
     - ``u_search.lane_code[11][0]`` to ``u_search.acc_q[11][21]``
     - +0.711

Every endpoint meets setup, but three classes keep almost nothing: the
rotator sum (1 ps), the capture read (16 ps) and the accumulator read
(0.22 ns). The decision unit's multiplier operand, which fails at 32 lanes,
meets here, so that miss depends on placement more than on the lane count.
The worst hold path again ends at a data pin of an accumulator macro
(``u_accumulator.error_wdata[6]`` into the error macro).

Capture read
------------

The worst capture read, in full::

   Fanout   Cap    Slew   Delay    Time   Description
                  0.000   0.000   0.000   clock clk (rise edge)
                          0.000   0.000   clock network delay (ideal)
                  0.000   0.000   0.000 ^ u_capture.g_bank[3].u_bank.u_macro/A_CLK
        1  0.016  0.077   6.656   6.656 v u_capture.g_bank[3].u_bank.u_macro/A_DOUT[53]
        1  0.097  1.278   0.996   7.652 ^ u_capture._1009_/Y (sg13g2_a22oi_1)
        1  0.004  0.225   0.334   7.986 v u_capture._1011_/Y (sg13g2_nand2_1)
                  0.225   0.000   7.986 v u_capture.rd_data[53]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                  7.986   data arrival time
                          8.680   8.680   clock clk (rise edge)
                         -0.260   8.420   clock uncertainty
                         -0.418   8.002   library setup time
                                  8.002   data required time
                                  0.016   slack (MET)

As at 32 lanes, the long wire (97 fF) from bank 3 is driven by the
``sg13g2_a22oi_1`` of the first mux level, whose output slew reaches
1.28 ns, and the read register sits beside the second level. The same repair
applies.

Not run
-------

Clock tree, timing repair, routing and DRC were not run. Hold was read with
ideal clocks only.
