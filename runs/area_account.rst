Area account of release 1.0
===========================

Release 1.0 (RTL frozen at ``8ac285d``, and the later commit that only adds
an unused ``scan_mode`` input to some units) synthesizes at 16 lanes to
112,210 standard cells of 1,658,387 um2, 15,368 of them flip-flops, and
eight macros of 1,043,410 um2. On the frozen core of 2,526.72 x 1,806.84 um
the floorplan is at 59.2%. The standard-cell area must shrink, with the
function unchanged, until the floorplan is back at 54%. This record says
where the area lies, by unit, by register group and, for the decision,
reconstruct and search units, by datapath, and gives the exact cut.

``make synth`` and ``make floorplan`` made the netlist and the floorplan:

.. code-block:: text

   build/flow/synth/results.rpt
   cells 112218
   registers 15368
   area 2701796.866

   build/flow/floorplan.log
   floorplan: cells 1659031 um2, macros 1043410 um2, core 2526.72 x 1806.84 um, die 2546.88 x 1829.52 um
   floorplan: utilization 59.2%
   [INFO IFP-0102] Core area:                      4565378.765 um^2
   [INFO IFP-0103] Total instances area:           2702440.790 um^2

The 112,218 cells of the report include the eight macros.

The account script
------------------

``scripts/area_account.py`` reads the flat netlist (``build/flow/synth/cda.v``
by default), the kit's slow Liberty for the cell areas and the macro Liberty
files that ``build/tech/memories.slow_1p08V_125C.list`` names. A unit is the
first component of an instance name (``u_decision``), and the top's own cells
are counted as ``cda``. A flip-flop is a Liberty cell with an ``ff`` group, a
clock gate one with ``clock_gating_integrated_cell`` and a tie cell one with a
constant output. Logic is every standard cell that is not a flip-flop. For each
unit named on the command line it lists the register groups, each register
name without its bit indices and with the entries of arrays and generate
loops folded (``g_entry[].recent``), with the bits that carry an enable (the
``$_DFFE`` suffix) and the area after the scan swap. The swap makes
``sg13g2_dfrbpq_1`` into ``sg13g2_sdfrbpq_1`` (48.9888 to 63.504 um2) and
``sg13g2_dfrbpq_2`` into ``sg13g2_sdfrbpq_2``, as ``flow/scan_swap.tcl``
does.

You run it after ``make synth`` from the top of the repository::

   python3 scripts/area_account.py u_decision u_reconstruct u_search

It prints its progress on the error stream and the tables on the standard
output. It fails with exit status 1 and a message when a file is missing, when
a cell is in none of the Liberty files or when a netlist line has a form it
does not know. The failing run below used a copy of the netlist in which one
inverter was given the made-up cell ``sg13g2_inv_0``:

.. code-block:: text

   $ python3 scripts/area_account.py --netlist /var/cache/wt_acct/trial/bad_cell.v; echo "exit $?"
   area account: read 84 cells from /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   area account: read 27 macro Liberty files from build/tech/memories.slow_1p08V_125C.list
   area account: read 112218 instances of module cda from /var/cache/wt_acct/trial/bad_cell.v
   area account: FAIL: cell sg13g2_inv_0 of instance _3158_ is not in the Liberty files
   exit 1

A copy with one line changed to ``wire _0001_ = 1;x`` stopped with
``cannot parse`` at that line, and a missing netlist with ``not found``, both
with exit status 1.

Units
-----

From ``scripts/area_account.py`` on the netlist of ``make synth``. The
decision unit includes its CORDIC (3,448 cells) and divider (1,266 cells).
The six clock gates are units of their own (``u_*_gate``, one cell each) and
the two tie cells belong to the top.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - flip-flops
     - flip-flop area (um2)
     - logic area (um2)
   * - ``u_decision``
     - 47,605
     - 694,096
     - 6,427
     - 315,083
     - 379,012
   * - ``u_reconstruct``
     - 19,581
     - 259,261
     - 1,861
     - 91,199
     - 168,062
   * - ``u_search``
     - 13,033
     - 222,723
     - 2,383
     - 116,802
     - 105,921
   * - ``u_stage_b``
     - 5,453
     - 88,520
     - 972
     - 47,626
     - 40,894
   * - ``u_accumulator``
     - 6,099
     - 86,488
     - 743
     - 36,402
     - 50,086
   * - ``u_rotator``
     - 6,216
     - 73,756
     - 358
     - 17,551
     - 56,206
   * - ``u_stage_a``
     - 4,488
     - 73,399
     - 820
     - 40,171
     - 33,228
   * - ``u_sequencer``
     - 3,044
     - 49,121
     - 533
     - 26,122
     - 22,999
   * - ``u_result_out``
     - 2,088
     - 35,624
     - 388
     - 19,008
     - 16,617
   * - the other 15 units and the top
     - 4,603
     - 75,398
     - 883
     - 43,257
     - 32,141
   * - total
     - 112,210
     - 1,658,387
     - 15,368
     - 753,221
     - 905,166

Flip-flops take 45% of the standard-cell area. After the scan swap they take
977,735 um2 (15,169 at 63.504 um2 and 199 at 72.576 um2), 224,514 um2 more,
but the swap comes after the floorplan and does not enter its utilization.

Register groups
---------------

The largest groups of the three units, from the same run. An enabled bit is
built as a plain flip-flop with a multiplexer in front, because the kit has
no enable flip-flop, so its enable costs logic area as well.

.. list-table::
   :header-rows: 1

   * - group
     - bits
     - enabled
     - flip-flop area (um2)
     - with scan (um2)
   * - ``u_decision.g_entry[].recent``
     - 624
     - 624
     - 30,596
     - 39,763
   * - ``u_decision.word_data``
     - 512
     - 512
     - 25,082
     - 32,514
   * - ``u_decision.ent_child0``
     - 464
     - 464
     - 22,731
     - 29,466
   * - ``u_decision.ent_child1``
     - 464
     - 464
     - 22,731
     - 29,466
   * - ``u_decision.ent_sum``
     - 464
     - 464
     - 22,731
     - 29,466
   * - ``u_decision.ent_thr``
     - 400
     - 400
     - 19,596
     - 25,402
   * - ``u_decision.ent_amp``
     - 256
     - 256
     - 12,621
     - 16,656
   * - ``u_decision.queue_data``
     - 256
     - 256
     - 12,541
     - 16,257
   * - ``u_decision.g_tap[].late_q``, ``held_i``, ``held_q``
     - 483
     - 0
     - 23,663
     - 30,681
   * - ``u_decision.ent_count``
     - 160
     - 160
     - 7,838
     - 10,161
   * - the other 117 groups of ``u_decision``
     - 2,344
     - 2,044
     - 114,954
     - 149,470
   * - ``u_reconstruct.g_entry[].word``
     - 512
     - 512
     - 25,084
     - 32,523
   * - ``u_reconstruct.g_entry[].pending_word``
     - 512
     - 512
     - 25,082
     - 32,514
   * - the other 41 groups of ``u_reconstruct``
     - 837
     - 540
     - 41,033
     - 53,298
   * - ``u_search.acc_i``, ``acc_q``
     - 832
     - 0
     - 40,759
     - 52,835
   * - ``u_search.half_i``, ``half_q``
     - 832
     - 832
     - 40,759
     - 52,835
   * - the other 47 groups of ``u_search``
     - 719
     - 157
     - 35,285
     - 45,967

Of the decision unit's 6,427 flip-flops 5,644 carry an enable, of the
reconstruct unit's 1,861 1,564 and of the search unit's 2,383 989.

Datapaths
---------

Each figure comes from a trial synthesis of the whole block. A scratch copy of
``rtl/`` outside the repository got a 1,024-bit input ``trial_free`` on the top
and on the three units, registered where it enters the unit. A trial replaces
the result of one datapath with bits of that register. The logic after the
datapath then stays as built in the release and only the datapath, with
whatever fed nothing else, is lost. Each trial was synthesized with the
synthesis command of ``tools/tools.mk`` as ``make synth`` calls it, with the
trial's file list (``$(SYNTH) OUT 16 build/tech LIST constraints/func.sdc``),
and counted with ``scripts/area_account.py --netlist OUT/cda.v UNIT``. The
figure is the difference against a base synthesis of the same harness with no
replacement, in the unit's own cells.

Synthesis keeps every register that has a load and removes one that has
none, together with the logic before it. A trial can therefore take a
register group with it. The register groups of each trial netlist show which
ones went, and their flip-flops are given apart from the logic. The logic
columns hold cells that are not flip-flops, so the trial's own input register
does not enter them.

.. list-table:: Decision unit, logic of 41,059 cells and 377,625 um2 in the base
   :header-rows: 1

   * - datapath
     - logic cells
     - logic (um2)
     - how the trial was made
     - flip-flops lost
   * - child sums C0 and C1
     - 10,804
     - 100,045
     - held symbols, pair adders and child registers deleted, and
       ``split_child0`` and ``split_child1`` loaded from the trial input
     - 1,560 (``recent``, ``ent_child0``, ``ent_child1``, ``pair_ready``)
   * - of which held symbols and adders
     - 7,132
     - 69,336
     - ``recent`` and the pair adders deleted, and ``ent_child0[e][1]`` and
       ``ent_child1[e][1]`` loaded from the trial input
     - 624 (``recent``)
   * - of which the child registers' enables, clears and 16-way read
     - 3,672
     - 30,709
     - difference of the two trials above
     - 936
   * - selection walk
     - 3,774
     - 33,311
     - pair, node and add stages deleted, and ``add_*`` and the leaf inputs
       loaded from the trial input
     - 661 (pair and node stages, ``expand_even``, ``expand_odd``,
       ``power_limit``, ``read_error``)
   * - per-entry tap selection
     - 3,127
     - 30,367
     - ``pick_*`` of each entry from its own trial bits, so the tap
       registers and their counters, which feed nothing else, went too
     - 609 (``g_tap[]``, ``tap_seen``, ``tap_valid``)
   * - symbol packing and write queue
     - 3,227
     - 28,646
     - ``word_data`` and the queue's data and address deleted, and the
       store port driven from the trial input, so the push address adder
       and the eight-way select went too
     - 812 (``word_data``, ``queue_data``, ``queue_addr``)
   * - threshold compare
     - 2,939
     - 26,541
     - ``inner`` of each entry from the trial input, so the threshold
       computation and the writes of ``ent_thr`` went with its last load
     - 400 (``ent_thr``)
   * - magnitude sums A and counts
     - 1,456
     - 15,260
     - ``ent_sum[e][1]`` and ``ent_count[e][1]`` loaded from the trial
       input, with the registers kept
     - none
   * - magnitudes
     - 382
     - 1,918
     - both trials above together, less each alone
     - none
   * - serial multiplier
     - 1,499
     - 13,597
     - ``mul_sum`` from the trial input, so the operand select and the
       power total, which only feed it, went too
     - 115 (``mul_a``, ``mul_b``, ``power_total``, part of ``mul_high``)
   * - split step, test
     - 723
     - 6,539
     - ``branch_split`` and ``split_children`` from the trial input, less
       the child-sum trial
     - 87 (``split_child0``, ``split_child1``, ``split_sum``)
   * - split step, table writes
     - 662
     - 5,577
     - the two split branches of the table writes deleted
     - none
   * - the ten lines above without the two "of which" lines
     - 28,593
     - 261,801
     -
     -
   * - forward update (overlaps the threshold computation)
     - 1,239
     - 12,097
     - ``mod_next``, ``amp_next`` and ``thr_next`` from the trial input
     - none

The rest of the decision unit's logic, 115,824 um2, holds the CORDIC
(29,365 um2) and the divider (10,270 um2) and about 76,000 um2 that no trial
split: the table writes and reads of the other steps, the step sequence, the
estimates, the EVM and the selection total.

.. list-table:: Reconstruct unit, logic of 17,788 cells and 167,735 um2 in the base
   :header-rows: 1

   * - datapath
     - logic cells
     - logic (um2)
     - how the trial was made
     - flip-flops lost
   * - window products
     - 5,496
     - 52,332
     - the six part products ``k*_low`` and ``k*_high`` from the trial
       input, so the operand sums that only they use went too
     - none
   * - word handling
     - 3,415
     - 29,929
     - ``pending_word`` and ``word`` deleted, and each entry's ``nibble``
       from the trial input
     - 1,042 (``pending_word``, ``word``, ``pending``, part of the index
       line)
   * - ideal chip, per-entry terms
     - 2,295
     - 23,319
     - ``term_*`` and ``flip_*`` from the trial input, less the word trial,
       because the words lose their load with the terms
     - 24
   * - ideal chip, sum over eight entries
     - 1,421
     - 14,080
     - ``total_i`` and ``total_q`` from the trial input, less the terms
       trial
     - none
   * - window sums
     - 1,748
     - 16,126
     - ``window_next_*`` from the trial input, less the product trial
     - 275 (``k*``, ``window_i``, ``window_q``)
   * - S and D sums
     - 1,480
     - 14,541
     - ``cross_next`` and the ``corr_s_*`` sums from the trial input, less
       the window-sum and multiplier trials
     - 197, the multiplier's registers included
   * - serial multiplier
     - 988
     - 9,406
     - ``mul_sum`` from the trial input
     - 5
   * - the seven lines above
     - 16,843
     - 159,733
     -
     -

The other 8,002 um2 are the residual, the clipping, the stage A feed and the
sweep control.

.. list-table:: Search unit, logic of 10,787 cells and 107,324 um2 in the base
   :header-rows: 1

   * - datapath
     - logic cells
     - logic (um2)
     - how the trial was made
     - flip-flops lost
   * - lane sums (16 lanes, I and Q)
     - 5,971
     - 62,355
     - ``acc_i`` and ``acc_q`` loaded from the trial input, so the chip
       sums, the code choice and the negation went too
     - 100 (fan-out registers and code line)
   * - lane pick and half-sum loads
     - 3,432
     - 31,695
     - ``sum0_*`` and ``sum1_*`` from the trial input, less the lane trial
     - 1,691 (``acc_*``, ``half_*``, load marks)
   * - metric
     - 890
     - 8,659
     - the joint sums, the metric and its compare with the best from the
       trial input
     - 110 (``joint_reg_*``, ``metric``, ``best_metric``)
   * - pilot signs of the kept sums
     - 422
     - 5,239
     - ``joint_t0_*`` and ``joint_t1_*`` from the trial input
     - none
   * - the four lines above
     - 10,715
     - 107,948
     -
     -

The search lines add up to 624 um2 more than the base, which is within the
spread given below.

Growth of the decision unit
---------------------------

The specification attributes about 10,000 cells of the decision unit's
growth from ``299fb74`` to ``8ac285d`` (25,689 to 42,891 cells) to the child
sums, about 1,400 to the walk and about 750 to the split step, and leaves
about 5,000 unattributed. A base synthesis of ``299fb74`` with the same
harness (``old`` below) against the base of the release gives 17,233 cells
and 238,888 um2 for the unit with its CORDIC and divider, which did not
change. The trials above, and a trial of ``299fb74`` with its walk removed
in the same way, split it as follows. Cells here include the flip-flops.

.. list-table::
   :header-rows: 1

   * - part of the change
     - cells
     - area (um2)
     - made from
   * - child sums, held symbols and adders
     - 7,756
     - 100,032
     - the decision table's line of held symbols and adders, with its 624
       flip-flops
   * - child sums, 928 register bits with enables, clears and the 16-way
       read into the split step
     - 4,608
     - 76,408
     - the decision table's line of child registers, with their 936
       flip-flops
   * - walk on two branches
     - 2,295
     - 31,990
     - the release's walk (4,435 cells) less that of ``299fb74`` (2,140)
   * - split step, test
     - 810
     - 10,825
     - the decision table's line of the split test, with its 87
       flip-flops
   * - split step, table writes
     - 662
     - 5,624
     - the decision table's line of the split table writes
   * - the rest of the change
     - 1,098
     - 16,925
     - the release with child sums, split step and walk removed, less
       ``299fb74`` with its walk removed
   * - sum of the parts
     - 17,229
     - 241,804
     -
   * - measured growth
     - 17,233
     - 238,888
     - base less old

The 5,000 cells went first to the child sums, which take 12,364 cells and
not about 10,000. Their adders and held symbols alone come to 7,756 cells,
and the two 29-bit sums of each entry and branch add 4,608 more: 928
flip-flops with an enable, a clear at the sweep start and the shift between
the branches, and the 16-way read that loads the split step. The walk takes
2,295 cells rather than about 1,400, and the split step 1,472 rather than
about 750. Of these, 662 are its table writes, which add new sources to
every entry's level, code, base, enable, modulation, amplitude and
threshold. The
rest of the change, 1,098 cells, is spread over the per-branch enables of the
table and the leaf buffer, the registered read stage, the grandchild reads
and the forward update.

The decision unit's growth, 238,888 um2, is about as large as the cut below.

Exact cut
---------

The floorplan check (``scripts/check_floorplan.tcl``) divides the sum of
every instance's area in the floorplan DEF, macros included, by the core
area. ``flow/floorplan.tcl`` sums the same masters from the LEF views. From
the two lines of ``build/flow/floorplan.log`` above:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core area, 2,526.72 x 1,806.84 um
     - 4,565,378.76 um2
   * - instances now (cells 1,659,031.11, macros 1,043,409.68)
     - 2,702,440.79 um2, 59.194%
   * - instances allowed at 54.000%
     - 2,465,304.53 um2
   * - cut
     - 237,136.26 um2
   * - the same in whole sites of 0.48 x 3.78 um (1.8144 um2)
     - 130,697 sites, 237,136.64 um2
   * - standard cells allowed at the floorplan
     - 1,421,894.86 um2 (85.7% of today's)

The cut is 0.2371 mm2, 14.3% of the standard-cell area. The check prints the
utilization with one decimal, so it shows 54.0% from a cut of 234,853.6 um2
on. The check itself, run as ``make floorplan-check`` runs its first step,
printed ``utilization at the floorplan 59.2% (54% at the freeze)``. The scan
swap comes after the floorplan, so a flip-flop removed counts 48.99 um2
toward the cut (63.50 um2 in placement).

The floorplan takes cell sizes from the LEF and the script from the Liberty.
The two differ only for ``sg13g2_a22oi_1`` (10.8864 against 10.8486 um2),
so the script's total of 1,658,387.2 um2 lies 643.9 um2 under the
floorplan's for the 17,035 cells of that kind.

Not measured
------------

Synthesis is timing-driven, so two syntheses of the same function differ.
The harnessed base against the release differs by 1,388 um2 of logic in the
decision unit, 1,403 um2 in the search unit and 327 um2 in the reconstruct
unit. The rotator, which no trial touched, came out between 73,171 and
86,709 um2 over the trials as the worst paths moved. A difference under
about 2,000 um2 is within that spread. Trials do not add exactly: the child
sums, split step and walk removed together give 255,710 um2, against
258,626 um2 for the same trials alone.

No trial was simulated or proved equal to anything, because each one
changes the function on purpose. None was placed. The decision unit's
remaining 76,000 um2 of logic, the CORDIC, the divider and every unit outside
the three were not split by datapath. The logic cost of the enables alone,
and the scan area after placement, were not measured. The scan figures are
estimates from the Liberty areas, whereas the flow places ``sg13g2_sdfrbpq_2``
at its LEF size of 65.32 um2 rather than the Liberty's 72.58 um2. The trial
copies and their netlists were kept outside the repository and are not part
of it.
