Release 3.3
===========

Release 3.3 mends four faults of the 3.2 RTL and is laid out once, from
synthesis. Its RTL is that of 3.2, the ring node's frame alignment included,
which 3.2 made in metal on the 3.1 layout and which is now part of
``rtl/cda_ring_node.sv``. The flow, floorplan, pins and pin order, macro
places, outline, level, ports, modes, clocks and locked limits are those of
3.1 and 3.2.

The layout was built from commit ``58471a7``. The commit was cloned beside
the project folder, ``build/`` was linked to an empty folder, and ``make
signoff SIGNOFF_OPTIONS=--record`` built every result from the committed
files in 50 minutes: synthesis and the flow to a merged GDS, the hand-off
views, the whole ``signoff run signoff/cda.toml`` (SIGNOFF PASS, 30 checks,
which renewed the ``cda`` rows of ``runs/signoff.csv``), the own checks, the
views checks and both cell revisions. Its last step, ``make
coupling-check``, failed (see "Coupling estimate"), so ``make signoff``
ended with an error after every other step had passed. The ``--release``
run followed on the same build, from the same clone moved to ``5204e98``
(the record).

The mends
---------

Each mend, planted back in a copy of ``rtl/``, fails the bench: sign-off's
``faults`` check passed 5 of 5 in the release run.

.. list-table::
   :header-rows: 1

   * - fault of 3.2
     - mend
     - test, and what it printed on the 3.2 RTL
   * - a core reset of up to about 60 ns while the ring's synchronizer held
       a status request left ``STATUS`` at state 1, 2 or 3 with the engine
       idle (design review row M5)
     - ``cda_config_sync`` starts no status transfer for 32 ``clk`` cycles
       after the core leaves reset (specification, "Status hold after a core
       reset"); the held status word's exception is true again
     - ``core_reset``: 168 resets of 1 to 4 cycles at each cycle after the
       status change, armed, capturing and analysing; 16 failed on 3.2,
       for example ``capture phase, offset 3, width 4: STATUS shows state 2
       587.8 ns after the release, expected 0 (reads 2 2)``
   * - a clean 4PAM code read an EVM of 1.7 to 4%, because its amplitude
       was half the mean magnitude (row T3)
     - amplitude ``A / (SF * (CNT + 3 * (N - CNT)))`` by the shared divider
       beside the product
     - ``codes`` with ``pam4share`` (SF4, 335 of 640 symbols inner) and
       ``pam4share8`` (SF8, 172 of 320): model EVM 0.32% for both, 2.34%
       and 3.76% with the old rule; on 3.2 ``record pam4share beat 2: got
       00240300004f8379, expected 0000ae00004f8379``
   * - the capture read assertion fired after a core reset or power-up,
       because its history reached across the reset (row T4)
     - a count of capture clock edges since reset enables it
     - ``core_reset``: five resets during analysis reads of banks 1 and 2,
       each followed by a new capture; on 3.2 ``Assertion failed in
       cda_tb.dut.u_capture.g_check[1]``
   * - the write-queue assertion fired on a legal table, and a full table
       could hold a word past the next symbol's packing step (rows T1, T2)
     - the assertion checks the packing step; the queue holds five words
     - ``corners`` with ``sf4queue`` fails on the old assertion
       (``g_entry[2]``); ``tree`` with ``queuefull`` fails with four places
       (``g_entry[7]``); ``make check-queue`` passed in 4 minutes 38 seconds
       and ``check-queue-bad`` fails on both old forms

The new rule changes the expected records of every case with a 4PAM branch
(``python3 model/gen_cases.py``; EVM before and after):

.. list-table::
   :header-rows: 1

   * - case
     - EVM, 3.2 rule
     - EVM, 3.3 rule
   * - ``pam4``
     - 1.94%
     - 1.77%
   * - ``pam4sib``
     - 2.65%
     - 1.83%
   * - ``workload``
     - 3.25%
     - 3.16%
   * - ``dense`` (no noise)
     - 0.32%
     - 0.00%
   * - ``pam4share``, ``pam4share8`` (new)
     - 2.34%, 3.76%
     - 0.32%, 0.32%

Slot cycles
-----------

A 4PAM branch adds 18 cycles to a modulation update: its division starts in
the cycle after the product and takes 26 cycles, during which the product
ends. The decision unit's tests show 7 divisions adding 126 cycles to one
update. The release run's bench gave:

.. code-block:: text

   FIGURE slot_cycles 42191
   FIGURE search_cycles 8622
   record 2 of overflow done, slot count 2, boundary 222, 8 codes, search 8622, analysis 42518 cycles, 0 errors

That is 37,880 cycles at 32 lanes for the workload (3.2: 37,808) and 38,207
for the eight-entry ``overflow`` slot, which has no 4PAM branch. Eight
entries with every branch 4PAM in the four updates that can divide would add
at most 1,152 cycles, about 39,360 at 32 lanes. That worst case is worked
out from the cycle counts, not run.

Coupling estimate
-----------------

``make coupling-check`` of the release build, as printed:

.. code-block:: text

   coupling: global_route round 1, 1 flagged, worst tree_scan_mode_1_1_net at 0.62
   coupling: global_route tree_scan_mode_1_1_net scan_mode 1 sg13g2_buf_16 5 {958 half-perimeter} 0.62 1 Metal4 613 {net19902:245um u_decision._03240_:223um net11429:223um}
   coupling: eco tree_core_reset_2_49_net core_reset 2 sg13g2_buf_16 5 {1497 routed} 0.65 1 Metal5 227 {net12132:12.15fF/227um net25401:7.65fF/0um clknet_2_0__f_u_accumulator__0067_:6.16fF/107um}
   coupling: final tree_core_reset_2_49_net core_reset 2 sg13g2_buf_16 5 {1497 routed} 0.65 1 Metal5 227 {net12132:12.14fF/227um net25401:7.64fF/0um clknet_2_0__f_u_accumulator__0067_:6.15fF/107um}
   FAIL: the coupling estimate flags nets at global_route eco final

3.1 and 3.2 had no net flagged. Both nets keep three times the normal
spacing on Metal4 and Metal5. ``tree_core_reset_2_49_net`` has a box of
504 um but 1,497 um of wire: four of its five leaves lie north of the
accumulator's error SRAM and one in the channel between the two accumulator
SRAMs, so its route goes round the macro, beside a repair net for 227 um.
``tree_scan_mode_1_1_net`` reaches one multiplexer 600 um south of its other
loads on the north edge, and the global-route estimate ignores the spacing
rule. Two runs from the tree stage tried a fix; neither was kept:

.. list-table::
   :header-rows: 1

   * - change
     - coupling estimate
     - sign-off slack and electrical
   * - ``scan_mode`` leaves held to 200 um and core reset level-2 boxes
       to 400 um (102 level-2 buffers, eight ``scan_mode`` leaves)
     - ``tree_core_reset_4_1_net`` flagged at global route, after the
       routed repair and on the final layout (0.62 to 0.63)
     - setup +0.094 ns, hold +0.041 ns; electrical passed
   * - four times the normal spacing on the upper tree nets
     - none flagged after the routed repair or on the final layout; two at
       global route, worst ``tree_core_reset_3_9_net`` at 0.63
     - setup +0.207 ns, hold +0.112 ns; electrical failed on the slew at
       ``tree_scan_en_4_4/A`` (2.548 ns, limit 2.507) in shift at the slow
       corner

Both runs moved the flag to another long upper net rather than removing it,
so the item stays open (README, Status). An earlier build of this RTL,
before the write queue's fifth place, also failed electrical on the
``scan_en`` root net, whose 3.8 mm wire from the port at the north-west
corner fed two level-4 buffers at 3.36 ns of slew. The release layout
passes electrical, but that root net has little to spare.

Sign-off
--------

``signoff run signoff/cda.toml --release`` on the release build, from the
clone at ``5204e98``, in 28 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 293 s
   PASS  slack        42 of 42 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 953 s
   PASS  lvs          12 of 12 items passed, 1524 s
   PASS  drc          3 of 3 items passed, 1549 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 144 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda: 31 passed; not applicable: frozen, rebuilt, levels

Worst slack by mode and corner (ns), with 3.2's in brackets:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - 0.265 (0.310)
     - 0.280
   * - func, typical
     - 1.626
     - 0.185
   * - func, fast
     - 2.271
     - 0.109 (0.104)
   * - shift, slow
     - 6.370
     - 0.280
   * - shift, fast
     - 7.431
     - 0.109

The worst setup path runs from the error SRAM's read data into
``u_accumulator.error_read[11]``, and the worst hold endpoint is
``u_decision.pair_even[62]`` (scan input, fast corner). Recovery is at least
4.949 ns and removal at least 0.225 ns (shift, fast corner, ``rst_n`` to the
core reset synchronizer); in functional mode the core reset's removal slack
is 0.544 ns at the fast corner. Static IR drop is 0.401 mV on VSS (0.033%)
and 0.347 mV on VDD (0.029%). Power at full load is 52.600 mW (3.2:
52.415 mW). Synthesis gives 88,892 cells (3.2's reference netlist: 87,631),
with 14,401 flip-flops; 112,947 cells are placed and the core is 63.6%
used. Coverage is 99.355% of lines and 98.287% of branches, and the mutant
check caught 28 of 30 (93.3%) and 18 of 20 of control logic (90%).

Mutant survivors
~~~~~~~~~~~~~~~~

The RTL change gave a new draw. Two survivors are those of 3.2, with their
proofs (``make proof-turn-flush``, ``make proof-symbols-on-cone``). Two are
new, and each is proved unable to change a port of the decision unit
(``formal/README.rst``): the compare of ``ST_EVM_SQUARE`` in ``acc_y``'s
load with a state bit stuck at 1 (``make proof-acc-y-square``, 9 s), and the
odd leaf write of leaf slot 6 with ``leaf_odd_add`` stuck at 1 (``make
proof-leaf-slot``, 9 s). Each has a ``-bad`` target that fails on a broken
copy. No test kills any of the four.

Own checks and views
--------------------

From ``make signoff`` of the release build:

.. code-block:: text

   PASS: scan shift through eight chains of 2026 2027 2026 2027 2026 2027 2027 215 flops
   idle power: idle 2.988 mW over full load 46.788 mW is 6.4%, limit 15.0% (extracted parasitics, propagated clocks)
   port skew: clk port registers 213, arrival 3.153 to 3.450 ns, mean 3.302 ns, skew 0.296 ns, farthest 0.148 ns from the mean, limit 0.300 ns
   port skew: clk port registers 213, arrival 1.321 to 1.445 ns, mean 1.387 ns, skew 0.124 ns, farthest 0.066 ns from the mean, limit 0.300 ns
   PASS: test pins: all 189 gate test pins on the scan_en tree, none on scan_mode
   PASS: views slack: 556 port slacks of the models within the clock spread and 0.03 ns of sign-off
   PASS: setup and hold at least 0 on both cell revisions, both corners and both modes

The chains hold every flop but the 100 spare flops, the frame alignment flag
of the ring node included (chain 7, 215 flops on ``ring_clk``; 3.2 had 214
and the flag as a spare). 3.3 uses no spare cell. The spare check passes,
with every one of the 14,401 flops within 200 um of a cluster (worst
195.2 um). The idle ratio was 5.8% in 3.2 (2.710 of 46.646 mW).

Tree report, slow / fast corner:

.. code-block:: text

   trees: core_reset    slow func: 5 levels, 576 buffers, 2075 loads, 1605 free leaf slots, least free 3, worst slew 0.367 ns, arrival 4.604 to 5.593 ns
   trees: ring_reset    slow func: 3 levels, 23 buffers, 127 loads, 25 free leaf slots, least free 1, worst slew 0.357 ns, arrival 2.722 to 3.298 ns
   trees: scan_en       slow shift: 5 levels, 2434 buffers, 14590 loads, 2090 free leaf slots, least free 1, worst slew 1.151 ns, arrival 4.524 to 24.831 ns
   trees: scan_mode     slow shift: 2 levels, 3 buffers, 10 loads, 6 free leaf slots, least free 3, worst slew 0.105 ns, arrival 3.518 to 22.026 ns
   trees: core_reset    fast func: worst removal slack 0.416 ns
   trees: ring_reset    fast func: worst removal slack 0.929 ns

Both cell library revisions (``make lib-revisions``; sign-off times 0.1.3):

.. code-block:: text

   revision corner mode      setup      tns     hold      tns
   0.1.3    slow   func      0.252    0.000    0.280    0.000
   0.1.3    fast   func      2.271    0.000    0.109    0.000
   0.1.4    slow   func      0.236    0.000    0.228    0.000
   0.1.4    fast   func      2.180    0.000    0.077    0.000

The script reads the hand-off views' extraction, which is why its 0.1.3
setup reads 13 ps below sign-off's. ``runs/lib_revisions.rst`` stays the
record of 3.1 and 3.2.

The abstract against 3.2's (``make abstract-compare OLD_LEF=...`` with the
``cda.lef`` of a fresh build of ``55b6bb4``, whose base layout is 3.1's and
whose pins and obstructions 3.2 keeps):

.. code-block:: text

   abstract: 143 pins compared, 0 moved, 0 of another direction or use
   abstract: obstructions the same; outline, site and header the same
   abstract: antenna figures differ on 128 of 143 pins
   abstract: ANTENNAMAXAREACAR highest 23.2886 (smp_i[10]) -> 88.854495 (clk)
   PASS: abstract pins, obstructions and outline unchanged

Not run
-------

``make signoff`` ended with the failed coupling check, after all other
steps. The kit's extra DRC rules ran once on the release GDS, outside the
whole runs, with a copy of the configuration that sets ``extra_rules =
true`` (``signoff run --only drc``), and passed in 59 minutes beside other
runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3566 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The density rules were not run. The slot's worst case with every branch 4PAM is worked out, not
run. The ``core_reset`` sweep reaches no bank 3 read and does not repeat the
power-up case with random start states; sign-off's gate-level runs start
from three random states and all ones.
