Release 1.0
===========

Release 1.0 of ``cda`` is commit ``458adb8``, with the RTL frozen at
``8ac285d``. It was cloned afresh into an empty folder, ``build/`` was
linked to an empty folder, and ``make signoff`` built every result from the
committed files: synthesis, the flow to a merged GDS, the hand-off views,
the whole ``signoff run signoff/cda.toml``, the own checks and the views
checks. It ended with exit status 0 after 33 minutes. The final DEF is the
same, byte for byte, as that of the build behind ``runs/closure_sf.rst``,
and ``runs/signoff.csv`` matched the run's figures (the record check
passed).

Sign-off
--------

The lock check is not applicable in a clone outside the project folder,
because the locked limits are compared with a copy that only the project
folder has; the run in the project folder (``runs/closure_sf.rst``) passed
it. In the excerpts below the lock line is reworded; the others are as the
command printed them.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  antenna      1 of 1 items passed, 101 s
   PASS  grid         7 of 7 items passed, 109 s
   PASS  crossings    11 of 11 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  macros       15 of 15 items passed, 213 s
   PASS  parasitics   3 of 3 items passed, 240 s
   PASS  electrical   19 of 19 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  slack        42 of 42 items passed, 272 s
   PASS  corners      12 of 12 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 416 s
   PASS  gatesim      24 of 24 items passed, 416 s
   PASS  constrained  19 of 19 items passed, 417 s
   PASS  clocks       16 of 16 items passed, 417 s
   PASS  sdc          23 of 23 items passed, 418 s
   PASS  exceptions   3 of 3 items passed, 418 s
   PASS  power        4 of 4 items passed, 494 s
   PASS  routing      6 of 6 items passed, 650 s
   PASS  ir           2 of 2 items passed, 681 s
   PASS  rtl          7 of 7 items passed, 933 s
   PASS  lvs          12 of 12 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1115 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   PASS  slack        42 of 42 items passed, 262 s
   SIGNOFF PASS cda: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks and views checks
---------------------------

.. code-block:: text

   PASS: control outputs known after reset
   PASS: eight chains shift
   PASS: idle ratio 5.8%
   PASS: idle ratio 5.8%, limit 15.0% (extracted parasitics, propagated clocks)
   PASS: no RM_IHPSG13_1P_2048x64_c2_bm_bist in 10 netlists
   PASS: own checks
   PASS: res_valid, res_last, ring_out_valid and scan_out known after reset in the RTL and in build/route/final.v
   PASS: scan shift through eight chains of 2164 2165 2165 2165 2165 2165 2165 214 flops
   PASS: utilization 67.2%, port-register skew within limits at the fast corner (extracted parasitics, propagated clocks)
   PASS: utilization 67.2%, port-register skew within limits at the slow corner (extracted parasitics, propagated clocks)
   PASS: utilization, port-register skew and insertion delay at both corners
   PASS: views checks
   PASS: views ports: 141 signal ports agree in name, direction and width across the LEF, 6 Liberty models and both netlists
   PASS: views session: LEF, Liberty, netlist and SDC of every corner and mode load, match and leave no endpoint unconstrained
   PASS: views slack: 589 port slacks of the models within the clock spread and 0.03 ns of sign-off
   PASS: views top: two instances of cda link in tests/cases/views_top.v against every Liberty model and the LEF

Release run
-----------

``signoff run signoff/cda.toml --release`` on the same build:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  antenna      1 of 1 items passed, 101 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  crossings    11 of 11 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  macros       15 of 15 items passed, 214 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  slack        42 of 42 items passed, 276 s
   PASS  corners      12 of 12 items passed, 279 s
   PASS  constrained  19 of 19 items passed, 395 s
   PASS  clocks       16 of 16 items passed, 396 s
   PASS  sdc          23 of 23 items passed, 396 s
   PASS  exceptions   3 of 3 items passed, 397 s
   PASS  gatesim      24 of 24 items passed, 410 s
   PASS  mutants      2 of 2 items passed, 422 s
   PASS  power        4 of 4 items passed, 526 s
   PASS  routing      6 of 6 items passed, 686 s
   PASS  ir           2 of 2 items passed, 730 s
   PASS  rtl          7 of 7 items passed, 928 s
   PASS  lvs          12 of 12 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1178 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cda: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The verdict is SIGNOFF PASS, with the report marked as a release
(``"release": true`` in its ``report.json``), after 20 minutes. Nothing is
pending.

Not checked
-----------

* Density, which is left to the chip's fill.
* The kit's extra DRC rules are left out of a whole run above 10,000
  cells. They were run on their own (``signoff run --only drc`` with
  ``extra_rules`` set, in a copy of the configuration) on the GDS of the
  same layout and passed in 56 minutes.
* The inside of the SRAM macros, which DRC and LVS take as black boxes.
