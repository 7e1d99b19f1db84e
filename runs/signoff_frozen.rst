Whole sign-off of the frozen RTL
================================

The RTL of commit ``299fb74`` was taken to a merged GDS by ``make gds`` and
through two whole sign-off runs on the same layout. The first, at commit
``f972cb3`` with ``--record``, wrote ``runs/signoff.csv`` and failed only on
the two pending rows (``cda:rtl``, ``cda:record``) under which nothing failed
any more. The second, at commit ``3c71a8a`` with those rows removed, gave
SIGNOFF PASS. A fresh build of either commit gives the same final DEF, byte
for byte. The second run took 16 minutes.

Changes since the run at 16 lanes
---------------------------------

* The decision unit's entry arrays and ``tap_valid`` became packed vectors,
  so that the register comparison with the RTL pairs every register
  (``rtl_register_names.rst``). The ``rtl`` check now passes.
* After routing, shift mode missed hold by 0.028 ns at the fast corner, from
  ``scan_in[6]`` into the first flop of its chain. The routed ECO now pads
  hold to 0.05 ns (756 buffers).
* The case ``weak`` joined the ``corners`` run and catches the CORDIC's
  small-input mutant.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 16 lanes, ``5cc379c``
     - frozen, ``3c71a8a``
   * - setup slack, func, slow / typical / fast
     - +0.417 / +2.140 / +2.813 ns
     - +0.418 / +2.218 / +2.896 ns
   * - hold slack, func, slow / typical / fast
     - +0.251 / +0.161 / +0.100 ns
     - +0.246 / +0.148 / +0.094 ns
   * - clock skew, insertion, port-register skew
     - 0.292, 2.97, 0.187 ns
     - 0.240, 3.28, 0.125 ns
   * - synthesized / logic cells
     - 94,603 / 89,312
     - 95,304 / 90,263
   * - die, core, cell area, utilization
     - not recorded, 4.55 mm2, 1.74 mm2, 61.2%
     - 4.660 mm2, 4.565 mm2, 1.764 mm2, 61.5%
   * - static IR drop
     - 0.026%
     - 0.039% (0.47 mV)
   * - power (workload)
     - 73.7 mW
     - 74.7 mW (clock 16.8 mW, macros 4.6 mW)
   * - coverage, lines / branches
     - passed, not recorded
     - 99.3% / 98.2%
   * - mutants, main / control draw
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - slot cycles, goal at 32 lanes
     - 41,726, 37,415
     - 41,726, 37,415 (limit 40,000)

Lines from the report::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 225 s
   PASS  rtl          7 of 7 items passed, 698 s
           note: not a full proof: 727 of 42144 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 910 s
   PASS  drc          3 of 3 items passed, 958 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not checked
-----------

* The whole runs ran the kit's main DRC rules only. A separate
  ``signoff run --only drc`` on the same GDS, from a copy of
  ``signoff/cda.toml`` with ``extra_rules = true``, passed the extra rules
  too (3 of 3 items, 2,909 s). Density was not checked in either, because
  metal fill is the chip's. The SRAMs are black boxes to DRC and LVS.
* The IR drop is fed over every TopMetal1 pin shape, as the specification
  measures the block's share. The chip's grid above them was not modelled.
* The RC of the slow and fast corners is the nominal extraction scaled by
  1.12 and 0.88.
* Power comes from a workload run without cell delays, so glitches are
  left out.
* The shift-mode reset crossing (``other``) is taken on its written reason.
