Release 1.1
===========

Release 1.1 of ``cda`` is commit ``5f5178e``, with the RTL frozen at
``04cb784``. It takes the standard cells of the frozen outline from 59.2% to
53.5% at the floorplan with the block's results unchanged
(``runs/area_recovery.rst``). Release 1.0 stays at ``458adb8``.

The commit was cloned afresh into an empty folder, ``build/`` was linked to
an empty folder, and ``make signoff`` built every result from the committed
files: synthesis, the flow to a merged GDS, the hand-off views, the whole
``signoff run signoff/cda.toml``, the own checks and the views checks. It
ended with exit status 0 after about 37 minutes. The final DEF is the same,
byte for byte, as that of the run behind ``runs/signoff.csv``, and the record
check passed.

Sign-off
--------

The lock check is not applicable in a clone outside the project folder,
because the locked copy lies only beside the project folder; the run in the
project folder passed it. In the excerpts below the lock line is reworded;
the others are as the command printed them.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  bench        16 of 16 items passed, 37 s
   PASS  placement    3 of 3 items passed, 41 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  crossings    11 of 11 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  parasitics   3 of 3 items passed, 222 s
   PASS  electrical   19 of 19 items passed, 223 s
   PASS  macros       15 of 15 items passed, 223 s
   PASS  slack        42 of 42 items passed, 232 s
   PASS  corners      12 of 12 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  constrained  19 of 19 items passed, 419 s
   PASS  clocks       16 of 16 items passed, 420 s
   PASS  exceptions   3 of 3 items passed, 420 s
   PASS  sdc          23 of 23 items passed, 420 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  mutants      2 of 2 items passed, 620 s
   PASS  power        4 of 4 items passed, 628 s
   PASS  routing      6 of 6 items passed, 710 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  rtl          7 of 7 items passed, 979 s
   PASS  lvs          12 of 12 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1169 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks and views checks
---------------------------

.. code-block:: text

   PASS: control outputs known after reset
   PASS: eight chains shift
   PASS: idle ratio 5.9%, limit 15.0% (extracted parasitics, propagated clocks)
   PASS: no RM_IHPSG13_1P_2048x64_c2_bm_bist in 10 netlists
   PASS: own checks
   PASS: res_valid, res_last, ring_out_valid and scan_out known after reset in the RTL and in build/route/final.v
   PASS: scan shift through eight chains of 2015 2015 2015 2015 2015 2015 2015 214 flops
   PASS: utilization 61.6%, port-register skew within limits at the fast corner (extracted parasitics, propagated clocks)
   PASS: utilization 61.6%, port-register skew within limits at the slow corner (extracted parasitics, propagated clocks)
   PASS: utilization, port-register skew and insertion delay at both corners
   PASS: views checks
   PASS: views ports: 141 signal ports agree in name, direction and width across the LEF, 6 Liberty models and both netlists
   PASS: views session: LEF, Liberty, netlist and SDC of every corner and mode load, match and leave no endpoint unconstrained
   PASS: views slack: 593 port slacks of the models within the clock spread and 0.03 ns of sign-off
   PASS: views top: two instances of cda link in tests/cases/views_top.v against every Liberty model and the LEF

Release run
-----------

``signoff run signoff/cda.toml --release`` on the same build:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  bench        16 of 16 items passed, 37 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  crossings    11 of 11 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  macros       15 of 15 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   19 of 19 items passed, 211 s
   PASS  corners      12 of 12 items passed, 218 s
   PASS  slack        42 of 42 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  clocks       16 of 16 items passed, 375 s
   PASS  constrained  19 of 19 items passed, 376 s
   PASS  sdc          23 of 23 items passed, 376 s
   PASS  exceptions   3 of 3 items passed, 376 s
   PASS  gatesim      24 of 24 items passed, 455 s
   PASS  mutants      2 of 2 items passed, 572 s
   PASS  power        4 of 4 items passed, 572 s
   PASS  routing      6 of 6 items passed, 629 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  rtl          7 of 7 items passed, 912 s
   PASS  lvs          12 of 12 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 1086 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The verdict is SIGNOFF PASS, with the report marked as a release
(``"release": true`` in its ``report.json``), after about 20 minutes.
Nothing was pending in that run.

Bench survivors as pending rows
-------------------------------

Three of the surviving mutants of the main and control draws would be caught
by a case that the held testbench lacks: the boundary gate's test enable
stuck at 1 (survivor 7), the missing write of table entry 5 (survivor 25)
and the child sums of entry 4 (survivors 26 and 90). They stand in
``signoff/pending`` as rows of the project's own (``mutant_boundary_gate``,
``mutant_table5_write``, ``mutant_entry4_sums``), so that they stay open
for the next change of the bench. The two other survivors (the corner
turn's flush constant and ``symbols_on`` without reset) showed at no port
at ``8ac285d``, as ``tests/bench/README.rst`` records, and are not listed;
they were not tried again on the RTL of 1.1.

With those rows in place (the commit that adds them, whose RTL, flow and
layout are those of ``5f5178e``), ``signoff run signoff/cda.toml
--release`` was run again in the project folder on the same build, with an
output folder of its own. Its lock and mutants lines and its verdict:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 619 s
   SIGNOFF PASS cda: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report is marked as a release, the record check passed, and each of
the 21 figures of ``runs/signoff.csv`` reads the same in its
``report.json``. The rows of the project's own do not enter the verdict.

Continuous integration
----------------------

``.ci/run`` on another fresh clone of ``5f5178e``, with an empty ``HOME``,
ended with exit status 0 after 7 minutes 48 seconds.

Not checked
-----------

* Density, which is left to the chip's fill.
* The kit's extra DRC rules are left out of a whole run above 10,000
  cells. They were run on their own (``signoff run --only drc`` with
  ``extra_rules`` set, in a copy of the configuration that is not kept) on
  the GDS of the same layout, built in the project folder, and passed in
  58 minutes.
* The inside of the SRAM macros, which DRC and LVS take as black boxes.
* Release 1.0 was not signed off again for this release; ``make gds`` on a
  fresh clone of ``458adb8`` reached a merged GDS in 7.5 minutes.
