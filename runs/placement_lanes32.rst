First placement at 32 lanes
===========================

The first RTL that elaborated was synthesized at ``LANES`` = 32 and taken
through the floorplan, scan swap and stitching, global placement, repair of
slew and fan-out, and detailed placement. Timing was read at the slow corner
(1.08 V, 125 C) with ideal clocks, 0.26 ns setup uncertainty, a 5% derate on
both edges and placement parasitics. No timing repair ran.

Size
----

Synthesis gave 116,255 cells (15,764 registers) and 1.71 mm2 of standard
cells against the planned 32,000 cells and 0.80 mm2. The core therefore came
out at 2,672 x 1,909 um for 54.0% at the floorplan, and placement ended at
128,905 instances and 60% utilization.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``cda_search``
     - 29,653
   * - ``cda_decision``
     - 29,042
   * - ``cda_reconstruct``
     - 21,260
   * - ``cda_rotator``
     - 6,825
   * - ``cda_fwht`` (stage A, stage B)
     - 5,451 and 4,547
   * - ``cda_accumulator``
     - 4,579
   * - ``cda_cordic``
     - 3,615
   * - ``cda_sequencer``
     - 3,081
   * - ``cda_result_out``
     - 2,139
   * - ``cda_divider``
     - 1,209
   * - others
     - 4,854

Worst path of each class
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - path
     - slack (ns)
   * - squarers
     - ``u_accumulator.s3_square[29]`` to ``u_accumulator.error_wdata[31]``
     - -1.265
   * - capture read
     - ``u_capture.g_bank[0].u_bank.u_macro/A_DOUT[58]`` to
       ``u_capture.rd_data[58]``
     - -0.329
   * - lane fan-out
     - ``u_search.sum0_q[0]`` to ``u_search.metric[27]``
     - -0.328
   * - rotator
     - ``u_rotator.table_sin[8]`` to ``u_rotator.part_high_i[23]``
     - -0.020
   * - accumulator read
     - ``u_accumulator.u_error.u_macro`` to ``u_accumulator.error_read[15]``
     - +0.032

The capture read shows the budget of the specification at work::

   6.705    6.705 v u_capture.g_bank[0].u_bank.u_macro/A_DOUT[58]
   0.761    7.629 ^ u_capture._1077_/Y (sg13g2_a22oi_1)
   0.641    8.270 v u_capture._1078_/Y (sg13g2_nand2_1)
            7.945   data required time
           -0.329   slack (VIOLATED)

The derated macro delay is 6.71 ns, and the two-level select (an and-or and a
nand) takes 1.4 ns with the wire. The useful-skew reserve on the capture
macros' clock pins (up to 0.5 ns) covers this miss, once the tree is built.
The squarer path misses by 1.27 ns and needs another pipeline stage between
the squarer register and the error write data. The search metric path and
the rotator miss by 0.33 and 0.02 ns before any repair.

Not run
-------

Clock tree, timing repair, routing and DRC were not run, so the DRC count is
not known. Hold was read with ideal clocks only.
