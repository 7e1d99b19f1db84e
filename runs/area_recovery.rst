Area recovery for release 1.1
=============================

The spreading-factor change of release 1.0 left the frozen core at 59.2%
utilization at the floorplan, against the 54% that sized it. Release 1.1
takes the standard cells back under 54% with the block's results unchanged:
the testbench and its cases were held exactly as at 1.0, and every run of it
passes with the same figures (``bench_slot_cycles`` 42,119,
``bench_search_cycles`` 8,622). The RTL freeze of ``8ac285d`` was lifted for
this, and the RTL is frozen again at ``04cb784``.

Where the area was
------------------

``runs/area_account.rst`` accounts for the 1,658,387 um2 of standard cells
of 1.0 by unit, register group and datapath. Flip-flops take 45% of it
(15,368 of them), and 12,125 of those had an enable. The kit has no
flip-flop with an enable, so each of those bits had a hold multiplexer in
front of it. The child sums of the spreading-factor test, with their held
symbols, were the largest single datapath (about 176,000 um2).

With the floorplan's own definition (every instance over the core of
2,526.72 x 1,806.84 um, 4,565,379 um2), 54% allows 2,465,305 um2 of
instances, so at most 1,421,895 um2 of standard cells beside the macros'
1,043,410 um2. That is a cut of 237,136 um2 from 1.0.

Steps
-----

Each step was synthesized and placed on the frozen core
(``make detail-place`` on a checkout of its commit). Cells and area are
those of synthesis, utilization is the floorplan's, and WNS is the placed
design's at the slow corner before the clock tree, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - cells
     - cell area (um2)
     - at the floorplan
     - placed WNS (ns)
     - placed utilization
   * - release 1.0 RTL
     - ``ae51a5a``
     - 112,210
     - 1,659,031
     - 59.2%
     - -0.31
     - 66%
   * - decision unit gated (alone)
     - ``d6f1ce9``
     - 101,925
     - 1,571,985
     - 57.3%
     - +0.09
     - 64%
   * - analysis path gated (alone)
     - ``57ab606``
     - 102,612
     - 1,577,416
     - 57.4%
     - -0.97
     - 64%
   * - both together
     - ``e9d3e6c``
     - 91,955
     - 1,487,162
     - 55.4%
     - -0.23
     - 62%
   * - control units gated too
     - ``6fd71d5``
     - 90,130
     - 1,469,724
     - 55.0%
     - +0.16
     - 62%
   * - sample port registers back on multiplexers
     - ``1d73060``
     - 90,183
     - 1,471,395
     - 55.1%
     - +0.19
     - 62%
   * - decision unit cuts
     - ``dd64c65``
     - 89,372
     - 1,447,356
     - 54.6%
     - -0.73
     - 61%
   * - synthesis at high effort
     - ``035b134``
     - 87,291
     - 1,426,659
     - 54.1%
     - +0.15
     - 61%
   * - shared word registers
     - ``cc61885``
     - 86,932
     - 1,407,965
     - 53.7%
     - +0.06
     - 60%
   * - duplicate and constant registers removed
     - ``596dc94``
     - 86,417
     - 1,396,493
     - 53.4%
     - +0.10
     - 60%
   * - two port-side gates back on multiplexers
     - ``e68ce87``
     - 86,467
     - 1,398,077
     - 53.5%
     - +0.10
     - 60%

Placed WNS before the tree moves by several tenths from run to run: the
capture bank select and the accumulator's read data, which the repair after
the tree closes, take turns at the top. The analysis path alone read -0.97 ns
on the error memory's read data behind its hold multiplexer, which the
control units' gates then removed. Synthesis itself moves a unit by up to
about 2,000 um2 when another unit changes.

#. **Register-group clock gates.** A trial on the reconstruct unit's 1,024
   word bits saved 18,793 um2 for 16 gates, so every group of about 16 bits
   or more that loads under one condition got a gate of its own
   (``cda_clock_gate``, test pin on ``scan_mode``), with its old write
   condition as the enable and its old next value loaded on every gated
   edge. Each unit was proved equal to its RTL before the change by the
   equivalence check, with ``scan_mode`` at 0; a wrong enable planted in a
   copy of the divider and of the corner turn was refused each time. The
   sample input registers went back to their multiplexers before the first
   routing, so that every register at the sample ports keeps one clock
   arrival. Synthesis with gating of its own was tried first and put in
   only five to ten gates, because it keeps the multiplexer of a kept
   register and of any enable that its estimate finds late.
#. **Decision unit.** The child sums now update as the odd symbol of a pair
   arrives, so that one of the three held values and the pair-ready stage
   go; the split test reads the table directly; the sums A, C0 and C1 are
   28 bits, the pilot products 53 and 52, the divider 51 bits, all from the
   bounds in the specification. The width cuts of ``node_min8`` were proved
   equal; the others gave no answer within the time given, and they and the
   re-timed sums rest on the unit tests and the bench.
#. **Synthesis at high effort.** 1.4% less cell area than the default, for
   80 s of CPU against 25 s. The highest effort gave the same netlist.
#. **Shared word registers.** The decision unit packs symbol words only in
   symbol sweeps, and the reconstruct unit uses its current words only in
   inverse and residual sweeps, so the packing now shifts into the
   reconstruct unit's word registers (``pack_valid``, ``pack_nibble``,
   ``pack_word``) and the decision unit's 512 word bits go. Two assertions
   hold the rules, and a planted fault in the word's step fired one of them
   and failed the bench. Sharing the pending words instead gave 12,000 um2
   less, because those load whole words and need a 64-bit multiplexer.
#. **Registers equal to another or to a constant.** Synthesis with a free
   register policy showed them: the sequencer's due chips (low four bits
   always 0), round base, an end-chip bit, the write acknowledge and two
   gate enables; the search's second lane group of chip sums; three bits of
   the result stream's read address and bit 1 of the accumulator's squares.
   Each unit was proved equal to its earlier RTL.
#. **Gates enabled from ports.** The first port-skew check of the routed
   block failed: ``clk`` port registers lay up to 0.667 ns from their mean,
   and the two outliers were not registers but the gates of the result word
   (enabled by ``pop``, from ``res_ready``) and of the sequencer's
   configuration copy (enabled by the next engine state, from the sample
   ports). Both groups went back to their multiplexers (``e68ce87``), and
   the check then passed with 0.062 ns at the fast corner.
#. **Arrays with several write clocks.** The whole sign-off of ``e68ce87``
   stopped in its RTL check: its reading of the RTL took five arrays whose
   entries are clocked through gates of their own (the decision unit's
   write queue and leaf codes, the result stream's buffer and the search's
   half sums) as memories with several write clocks, which it cannot map.
   They are packed vectors now (``04cb784``), which synthesis builds into
   the same registers under flat bit names. The same fault had kept the
   mutant check from proving any survivor equivalent, so it read 76.7% of
   the main draw on ``e68ce87``; on ``04cb784`` three survivors are proved
   equivalent and the draw is met.

Units against 1.0
-----------------

The step proofs above each compared a unit with its RTL of the step before.
``make proof-units`` (``formal/units.mk``) proves the eight units whose
changes keep every register's behaviour, as frozen at ``04cb784``, equal to
their RTL of release 1.0 (``8ac285d``) in one run: the accumulator, corner
turn, CORDIC, transform, result stream, sample input, search and sequencer
each ended EQUIVALENT (exit 0), in about one minute at ``-j2``.
``make proof-units-bad`` ended NOT-EQUIVALENT on a copy of the corner turn
with a wrong gate enable, as it must. The decision and reconstruct units,
the divider and the top are not proved against 1.0 with free inputs
(``formal/README.rst`` gives each reason); the divider's check found a
difference after a start while it is busy. ``make proof-divider`` then
proves, by k-induction, that the 51-bit divider gives the outputs of the 1.0
divider whenever the divisor is below 2^51 and no start comes while it is
busy, and that the decision unit never starts it while busy;
``make proof-divider-bad`` finds a counterexample on a broken copy of each.

Closure
-------

The first routing of the gated RTL read +0.27 ns of setup and +0.10 ns of
hold at sign-off, with two electrical faults that came and went between
layouts. ``scan_in[7]`` once lost its port buffer in the repair after the
tree, so the scan input buffers are now kept through repair (``flow/cts.tcl``).
In the next layout seven pins on the ``scan_en`` tree had a slew of up to
2.85 ns against 2.51: case analysis holds ``scan_en`` and ``scan_mode``
constant in both modes, so timing gave their trees no slew and the routed
repair passed over them, while sign-off checks them. The routed ECO now
lifts that case analysis for its electrical repair and reads the
constraints again afterwards (``flow/eco.tcl``). On that layout the worst
setup path was a recovery check from the core reset, through a chain of
about twenty buffers that the placement repair strings across the die, at
+0.009 ns. On the layout of the frozen RTL the reset's recovery has
2.26 ns, and the chain's depth is noted below as a weakness.

The whole ``make signoff SIGNOFF_OPTIONS=--record`` of ``04cb784`` ended in
SIGNOFF PASS, with the own checks and the views checks passing and
``signoff/pending`` empty:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  electrical   19 of 19 items passed, 291 s
   PASS  slack        42 of 42 items passed, 306 s
   PASS  clocks       16 of 16 items passed, 566 s
   PASS  power        4 of 4 items passed, 675 s
   PASS  mutants      2 of 2 items passed, 712 s
           all 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   PASS  ir           2 of 2 items passed, 901 s
   PASS  rtl          7 of 7 items passed, 1054 s
   PASS  lvs          12 of 12 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1270 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS cda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS: scan shift through eight chains of 2015 2015 2015 2015 2015 2015 2015 214 flops
   PASS: idle ratio 5.9%, limit 15.0% (extracted parasitics, propagated clocks)
   PASS: utilization 61.6%, port-register skew within limits at the slow corner (extracted parasitics, propagated clocks)
   PASS: own checks

The earlier whole run of ``e68ce87`` had passed every check but ``rtl``,
which stopped on the arrays above.

Before and after
----------------

1.0 figures are from ``runs/closure_sf.rst``, ``runs/release.rst`` and
``runs/area_account.rst``; 1.1 figures from the run above and
``scripts/area_account.py`` on its synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``8ac285d``)
     - 1.1 (``04cb784``)
   * - synthesized cells
     - 112,210
     - 86,467
   * - standard-cell area after synthesis
     - 1,658,387 um2
     - 1,397,702 um2
   * - flip-flops
     - 15,368
     - 14,319
   * - decision unit (with CORDIC and divider)
     - 47,605 cells, 694,096 um2
     - 30,776 cells, 509,190 um2
   * - reconstruct
     - 19,581 cells, 259,261 um2
     - 16,234 cells, 230,960 um2
   * - search
     - 13,033 cells, 222,723 um2
     - 10,700 cells, 199,914 um2
   * - the other units and the top
     - 31,991 cells, 482,307 um2
     - 28,757 cells, 457,638 um2
   * - utilization at the floorplan
     - 59.2%
     - 53.5%
   * - utilization routed
     - 67.2%
     - 61.6%
   * - setup, hold at sign-off
     - +0.381 ns, +0.108 ns
     - +0.451 ns, +0.079 ns
   * - power at full load (workload, typical corner)
     - 84.0 mW
     - 47.2 mW
   * - idle over full-load standard-cell power
     - 5.8%
     - 5.9% (2.45 over 41.31 mW)
   * - slot cycles at 16 lanes, goal figure at 32
     - 42,119, 37,808
     - 42,119, 37,808
   * - scan chains
     - 2,164, six of 2,165, 214
     - seven of 2,015, 214
   * - clock gates
     - 6
     - 188
   * - static IR drop
     - 0.042%
     - 0.023%

The top's own cells grow from 5,687 to 43,528 um2 because synthesis moved
the decision unit's selection of the shared word registers up to the top.
The layout picture by unit is ``runs/placed_units.png``; the 1.0 picture is
in the history at ``458adb8``.

Not done or not checked
-----------------------

* Four main mutants and two control mutants of the new RTL survive the held
  testbench (``tests/bench/README.rst``); the bars are met (85.2% and 89.5%
  with the mutants that sign-off proves equivalent left out), and the
  survivors need cases that the held bench lacks. The three that a case
  could catch are open in ``signoff/pending``.
* The re-timed decision sums, the shared word registers and three of the
  decision unit's width cuts were not proved equal to the 1.0 RTL; they rest
  on the unit tests and the bench, as does the top. The divider is proved
  equal to 1.0 in the decision unit's use; the divisor bound of 2^51 that
  this takes is the specification's bound of ``E_IDEAL``, not a proof.
* The core reset reaches its flip-flops through up to 24 buffer levels,
  which the placement repair strings along the die. It met recovery in
  every layout of this release, by as little as 0.009 ns once.
* Placement timing was compared before the clock tree only; the routed
  figures come from sign-off of the frozen RTL's layout.
