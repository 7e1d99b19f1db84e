Closure of the spreading-factor change
======================================

The RTL changed once after the first freeze (``299fb74``), for design review
S1: the selection walks each branch on its own power, checks grandchildren
down to SF32, and tests each new entry from its symbol pairs. These runs
took the change from RTL to sign-off on the same outline. All were run with
``make gds`` and ``make signoff-slack`` (``signoff run --only
slack,electrical``) unless stated.

Runs
----

#. **Placement of** ``350feb0`` (walk per branch and the test, no
   grandchildren yet). Synthesis gave 112,432 cells, 17,128 more than at the
   first freeze, almost all in the decision unit. Placement ended at 65.5%
   utilization with a worst ideal-clock slack of -0.28 ns (the capture read,
   -0.279 ns, and the squarers, -0.203 ns), against -0.57 ns at the same
   stage of the first freeze, which closed after the tree. Taken on to
   routing.
#. **Route of** ``350feb0``. The router left one Metal2 spacing marker
   between ``A_BM[2]`` and ``A_DOUT[2]`` of a corner-turn SRAM through both
   reroutes and the antenna pass. The tie net of ``A_BM[2]`` now joins the
   tie net of the nearest pin of the same kind (``A_BM[3]``), which cleared
   it (``bfe781b``). Sign-off then missed setup by 0.22 ns on the power
   memory's read data, with a read wire of 300 fF.
#. **Route of** ``d76ab8f`` (the rule complete). Setup missed by 0.568 ns,
   ``u_accumulator.u_error.u_macro/A_DOUT[18]`` to ``error_read[18]``; a
   ``sg13g2_buf_2`` drove 391 fF round the memory to a register placed
   several hundred um away, beside the selection logic. One slew over its limit
   and ``scan_in[7]`` without a port buffer also failed.
#. **Region over the memories' channel.** Holding the 64 read registers and
   their input cells between the two accumulator memories overflowed
   global routing there (851 nets across the channel edge, 208% of the
   tracks at its west end). Dropped.
#. **Setup repair in the routed ECO.** ``repair_timing -setup`` with a
   margin of 0.25 ns sized 44 cells and read +0.23 ns on the flow's
   extraction, but sign-off still read -0.217 ns at ``power_read[24]``, now
   behind a ``sg13g2_buf_16`` driving 488 fF. Sizing cannot shorten the
   wire. Kept as a stage (``6ee813b``).
#. **Read register in the selection** (``8ac285d``). The cause was the
   selection's adders on the accumulator's read registers: timing-driven
   placement pulled those registers towards the decision unit. With the
   read words registered on arrival in the decision unit, the registers
   stay by the memories. Setup +0.381 ns, hold +0.108 ns, electrical clean.
   The RTL is frozen here.
#. **Whole sign-off** of ``8ac285d`` with ``--record``: SIGNOFF PASS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first freeze, ``3c71a8a``
     - ``d76ab8f``
     - ``8ac285d``
   * - setup slack, slow
     - +0.418 ns
     - -0.568 ns
     - +0.381 ns
   * - hold slack, fast
     - +0.094 ns
     - +0.111 ns
     - +0.108 ns
   * - synthesized cells
     - 95,304
     - 112,432
     - 112,210
   * - utilization, routed
     - 61.5%
     - not recorded
     - 67.2%
   * - clock skew, insertion
     - 0.240, 3.28 ns
     - not recorded
     - 0.411, 2.53 ns
   * - power (workload)
     - 74.7 mW
     - not recorded
     - 84.0 mW
   * - static IR drop
     - 0.039%
     - not recorded
     - 0.042% (0.50 mV)
   * - slot cycles at 16 lanes, goal figure at 32
     - 41,726, 37,415
     - 42,117, not recorded
     - 42,119, 37,808

Report of the whole run
-----------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  antenna      1 of 1 items passed, 104 s
   PASS  crossings    11 of 11 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  parasitics   3 of 3 items passed, 237 s
   PASS  electrical   19 of 19 items passed, 241 s
   PASS  slack        42 of 42 items passed, 251 s
   PASS  corners      12 of 12 items passed, 253 s
   PASS  macros       15 of 15 items passed, 254 s
   PASS  gatesim      24 of 24 items passed, 377 s
   PASS  constrained  19 of 19 items passed, 378 s
   PASS  clocks       16 of 16 items passed, 378 s
   PASS  sdc          23 of 23 items passed, 378 s
   PASS  exceptions   3 of 3 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  power        4 of 4 items passed, 530 s
   PASS  routing      6 of 6 items passed, 663 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  rtl          7 of 7 items passed, 910 s
   PASS  lvs          12 of 12 items passed, 981 s
   PASS  drc          3 of 3 items passed, 1056 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   PASS: eight chains shift
   PASS: scan shift through eight chains of 2164 2165 2165 2165 2165 2165 2165 214 flops
   PASS: control outputs known after reset
   PASS: control outputs known after reset
   PASS: res_valid, res_last, ring_out_valid and scan_out known after reset in the RTL and in build/route/final.v
   PASS: idle ratio 5.8%
   SIGNOFF PASS cda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 18 minutes. The kit's extra DRC rules were not part of it (the
deck leaves them out over 10,000 cells). Not checked: density, which is left
to the chip.
