Setup spread between the release 2.0 layouts
============================================

Three layouts built from the one synthesized netlist of release 2.0 (87,677
cells) signed off at the slow corner with setup slacks of +0.256 ns
(``trees_00d5d10``), +0.124 ns (``spares_a6174b1``) and +0.245 ns
(``release_2_0_a264018``), all at 8.68 ns. The spread of 0.132 ns is 1.6% of
the 8.138 ns period of the next grade. In every layout the worst path runs
through a low-drive cell placed in the 50 um channel between
the two accumulator SRAMs, and whose net leaves that channel round a macro
at 2.7 to 4.6 times its half perimeter. Which cells land in the channel
changes from layout to layout, so the worst endpoint and its slack change
too. The detour shows only after detailed routing, where the flow's last
repair judges it with a lighter extraction and a different Liberty than
sign-off's.

What was run
------------

- Checkouts of ``00d5d10`` and ``a6174b1``, each built with ``make gds``
  into a build folder of its own, then
  ``signoff run signoff/cda.toml --only slack --out build/signoff-slack``.
  Both gave the recorded figures again (0.25624 and 0.12434 ns).
- Release 2.0 was not rebuilt. Its clean build of ``a264018`` and the
  sign-off folder of that build (0.2448 ns) were read as they stand.
- ``scripts/slack_table.py`` on each layout's
  ``timing/func/slow_1p08V_125C/sta.tsv``.
- A timing session on each layout with sign-off's own Liberty, database,
  slow SPEF and functional constraints. It gave sign-off's worst slack to
  the picosecond in all three, and reported every path of ``clk`` within
  0.3 ns of the worst with slew, load and fanout at each stage
  (``report_checks -group_path_count 100000 -endpoint_path_count 1
  -fields {slew cap fanout}``).
- The routed length and half perimeter of each slow stage's net, and the
  place of its driver, read from each ``route/final.def``.
- The flow's timer on the release 2.0 worst endpoint at each stage: the
  repair database with placement estimates, the global route database
  routed again in a scratch session, the final database with the flow's own
  extraction after the ECO, and the final database with sign-off's SPEF.
- The same endpoint timed with both Liberty revisions on sign-off's SPEF.
- In the same sessions on sign-off's inputs, ``set_max_transition 1.0`` on
  the design and ``report_check_types -max_slew -violators``, to count the
  driver pins over 1.0 and 1.2 ns of slew.

Worst paths
-----------

The weakest stage is the one that takes the most delay on the worst path.
The count is of endpoints within 0.3 ns of each layout's worst whose path
has a drive-1 cell driving over 40 fF or any slew over 1 ns, and then of
those with a slew over 1 ns alone.

.. list-table::
   :header-rows: 1

   * - layout
     - setup slack (ns)
     - worst endpoint
     - weakest stage
     - load (fF)
     - slew (ns)
     - delay (ns)
     - net routed / half perimeter (um)
     - weak stages near the worst
   * - ``trees_00d5d10``
     - +0.256
     - ``u_decision.ent_child0[389]``
     - ``u_decision._37817_`` (``sg13g2_a21oi_2``), after ``_37816_``
       (``sg13g2_nor2_2``, 197.0 fF, 1.28 ns, 0.962 ns)
     - 157.1
     - 0.90
     - 1.195
     - 864 / 315
     - 30 of 58, 15 over 1 ns
   * - ``spares_a6174b1``
     - +0.124
     - ``u_decision.ent_child0[391]``
     - ``rebuffer11586`` (``sg13g2_buf_1``)
     - 220.4
     - 1.39
     - 1.048
     - 1,416 / 310
     - 23 of 27, 23 over 1 ns
   * - ``release_2_0_a264018``
     - +0.245
     - ``u_decision.ent_child1[142]``
     - ``u_decision._43610_`` (``sg13g2_a221oi_1``)
     - 102.0
     - 2.02
     - 1.693
     - 563 / 208
     - 33 of 34, 1 over 1 ns

In release 2.0 the looser count also takes in the capture read, whose
bank-select gates (``sg13g2_a22oi_1``) drive 45 to 60 fF on nets of about
450 um, at slews of 0.6 to 0.8 ns. Those nets route at their half perimeter
and appear in every layout. Five of the near-worst paths of release 2.0
(``split_children`` and ``split_branches``) pass ``rebuffer19897``
(``sg13g2_buf_1``, 98.8 fF, 0.63 ns) at the channel's west mouth
(1788.48, 623.70), whose net runs 557 um for a 164 um half perimeter.

The slowest stages, quoted from each layout's sign-off ``setup.rpt``:

.. code-block:: text

   trees_00d5d10
     2  197.0135    1.2757    0.9623    7.3575 ^ u_decision._37816_/Y (sg13g2_nor2_2)
     1  157.0836    0.8956    1.1953    8.5528 v u_decision._37817_/Y (sg13g2_a21oi_2)
   spares_a6174b1
     2  220.4453    1.3933    1.0481    8.7303 ^ rebuffer11586/X (sg13g2_buf_1)
   release_2_0_a264018
     1  101.9898    2.0224    1.6932   10.7131 ^ u_decision._43610_/Y (sg13g2_a221oi_1)
                    2.0230    0.0292   10.7423 ^ u_decision.ent_child1[142]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                             -0.6772   10.9872   library setup time

In release 2.0 that one stage takes 1.69 ns of the 7.36 ns data path, and
its 2.02 ns slew raises the flop's setup time to 0.68 ns, against 0.34 ns on
the next worst path of the unit.

Cause
-----

The worst endpoints are not the same endpoints with different slack. The
near-worst sets of ``00d5d10`` and ``a6174b1`` share 16 endpoints (the
``ent_child0`` and ``ent_child1`` bits 376 to 391), release 2.0 shares 4
with ``00d5d10`` and none with ``a6174b1``. The release 2.0 worst endpoint
has 1.5 ns and more in the other two, and theirs have 1.0 ns in release
2.0:

.. list-table::
   :header-rows: 1

   * - endpoint
     - ``00d5d10``
     - ``a6174b1``
     - release 2.0
   * - ``u_decision.ent_child0[389]``
     - +0.256
     - +0.169
     - +1.009
   * - ``u_decision.ent_child0[391]``
     - +0.419
     - +0.124
     - +1.035
   * - ``u_decision.ent_child1[142]``
     - +1.707
     - +1.523
     - +0.245

Every slow stage in the table above is driven from inside the channel
between ``u_accumulator.u_power.u_macro`` and ``u_accumulator.u_error.u_macro``,
which the macros' halos leave open from y = 579.97 um to 630.16 um, east of
x = 1830.88 um. A net from there to a load beyond the pair leaves by the
channel's west end and goes round the macro, and where the mouth is crowded
the router goes further still. The load of the release 2.0 net lies just
west of the error macro's halo, yet the net runs 160 um further west on
Metal5, up Metal4 at x = 1645.955 um and back east, 563 um for a 208 um half
perimeter:

.. code-block:: text

   - u_decision._21278_ ( u_decision._43610_ Y ) ( u_decision.ent_child1\[142\]$_DFF_P_ D ) + USE SIGNAL
     NEW Metal5 ( 1645955 624540 ) ( 1677495 * )
     NEW Metal4 ( 1645955 624540 ) ( * 796740 )
     NEW Metal5 ( 1679250 796740 ) ( 1826065 * )

The same cells sit elsewhere in the other layouts, on short nets:

.. list-table::
   :header-rows: 1

   * - driver
     - ``00d5d10``
     - ``a6174b1``
     - release 2.0
   * - ``u_decision._43610_``
     - (2036.64, 1164.24), 63 um
     - (2033.28, 1164.24), 59 um
     - (1844.64, 616.14), 563 um
   * - ``u_decision._37817_``
     - (1962.24, 623.70), 864 um
     - (1948.80, 597.24), 634 um
     - (1698.24, 476.28), 50 um
   * - ``u_decision._40389_``
     - not on the worst path
     - (2042.88, 619.92), drives ``rebuffer11586`` beside it
     - (1750.56, 521.64), 20 um

The channel holds 373, 470 and 405 logic cells in the three layouts (36
fixed spares besides in the last two). Of the endpoints near each worst, 15
of 58, 22 of 27 and 19 of 34 have a stage driven from it.

Repair left these drivers alone because the wire was short in every
estimate before detailed routing. The release 2.0 endpoint, as the flow's
timer (the kit's Liberty) saw it:

.. list-table::
   :header-rows: 1

   * - stage and parasitics
     - ``_43610_`` load (fF)
     - slew (ns)
     - endpoint slack (ns)
   * - repair, placement estimate
     - 36.8
     - 0.79
     - +1.175
   * - global route, routed again in a scratch session
     - 69.6
     - 1.41
     - +0.972
   * - after the ECO, the flow's extraction
     - 91.5
     - 1.82
     - +0.303
   * - after the ECO, sign-off's SPEF
     - 102.2
     - 2.03
     - +0.003
   * - sign-off (its own Liberty)
     - 102.0
     - 2.02
     - +0.245

With ``-setup_margin 0.0`` at placement and global route, repair had no
reason to touch an endpoint at +1 ns, and a margin would have had to exceed
0.97 ns to reach it. The other two worst endpoints read +0.755 ns
(``00d5d10``) and +0.461 ns (``a6174b1``) on the repair database's placement
estimates, where the worst of the layout read +0.14 and +0.16 ns. Nor would
a slew margin at placement have caught the release 2.0 net, since 0.79 ns is
far inside the library's limit of 2.507 ns. After detailed routing the ECO
repairs to a setup margin of 0.25 ns and a slew margin of 20%, both judged
on the flow's extraction. That extraction read the net 10% lighter than sign-off's
and left the path 0.30 ns better, so the 1.82 ns slew passed the 2.0 ns
repair limit and the path stood 0.05 ns above the setup margin. Sizing is
no remedy for several of these cells, since the library has
``sg13g2_a221oi``, ``sg13g2_a22oi``, ``sg13g2_xor2`` and ``sg13g2_xnor2``
in drive 1 only. Only a buffer would help.

The flow's own figures for the slow corner follow the same course in all
three builds. The extraction after detailed routing loses 0.17 to 0.41 ns
against the global route estimate, the ECO takes it back to 0.25 to 0.30 ns,
and sign-off then reads 0.01, 0.13 and 0.06 ns less:

.. list-table::
   :header-rows: 1

   * - layout
     - after global route
     - extracted
     - after the ECO
     - sign-off
   * - ``00d5d10``
     - +0.38
     - +0.07
     - +0.27
     - +0.256
   * - ``a6174b1``
     - +0.32
     - +0.15
     - +0.25
     - +0.124
   * - release 2.0
     - +0.64
     - +0.23
     - +0.30
     - +0.245

Liberty revisions
-----------------

Sign-off times with the flow platform's Liberty (revision 0.1.3) and the
flow repairs with the kit's own (0.1.4). The ``sg13g2_a221oi_1`` tables are
the same in both, but 11 cells differ, among them ``sg13g2_a21oi_1``,
``sg13g2_a22oi_1``, ``sg13g2_o21ai_1`` and several flip-flops. On sign-off's
SPEF, the release 2.0 worst path reads +0.2448 ns with 0.1.3 and
+0.0039 ns with 0.1.4 in the same timing session, and +0.0034 ns in the
flow's timer. Every stage reads 0.4 to 8.3% slower with 0.1.4. The arrival
at the flop grows by 0.228 ns, 0.199 ns of it in the data path and 0.029 ns
in the launch clock, and the required time falls by 0.013 ns. The two
timers agree within 0.5 ps on the same inputs, so the 0.24 ns is the
library alone.

Fix
---

None of these changes was built or signed off.

- Keep logic out of the channel between the accumulator SRAMs. Add a
  placement blockage over it (x from 1830.88 um, y from 579.97 to
  630.16 um) in the floorplan, leaving the fixed spares where they are.
  Every worst path of the three layouts passes a driver placed there, and
  its nets detour 2.7 to 4.6 times their half perimeter, which no estimate
  before detailed routing shows. About 400 to 500 cells move elsewhere.
- Buffer slow data nets on the extracted wires whatever their slack. In
  ``flow/eco.tcl``, give ``repair_design`` a slew margin of about 55% (a
  limit near 1.1 ns in the flow's extraction, near 1.2 ns at sign-off) in
  place of 20%. The ECO's ``repair_timing`` acts only below its margin, the
  flow's extraction read the release 2.0 net 10% lighter than sign-off's,
  and several of the drivers cannot be sized up. At sign-off, 90, 115 and
  75 driver pins of release 2.0, ``00d5d10`` and ``a6174b1`` have a slew over
  1.2 ns, and that limit takes in a stage of each worst path (2.02, 1.28 and
  1.39 ns).
- Time the ECO with the Liberty that sign-off reads. On the release 2.0
  worst path the flow's extraction reads 0.30 ns optimistic and its Liberty
  0.24 ns pessimistic against sign-off, and the two offsets cancel only in
  part, so the flow's last figure missed sign-off's by 0.01 to 0.13 ns in the
  three layouts. With one Liberty, the ECO's setup margin has to cover the
  extraction alone, which is about 0.30 ns on this path.
- A setup margin in ``flow/repair.tcl`` and ``flow/global_route.tcl`` alone
  does not close this spread, since these endpoints stood 0.46 to 1.17 ns
  clear at placement.

What was not checked
--------------------

- No fix was tried, so the figures above are the three layouts as built.
- Release 2.0 was read from its existing build and sign-off, not rebuilt.
  ``00d5d10`` and ``a6174b1`` ran the slack check only.
- The global route row comes from a fresh global route of the saved
  database in a scratch session, not from the flow's own routes. Its worst
  slack read +0.44 ns where the flow's log gives +0.64 ns, so that row is
  approximate.
- The Liberty revisions were compared on the release 2.0 worst path only.
- Sign-off's SPEF of ``00d5d10`` leaves pins of its reset and test enable
  trees without parasitics (1,001 warnings in sign-off's own log, all on
  tree nets). The data paths above are not among them.
