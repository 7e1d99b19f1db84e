Whole sign-off at 16 lanes
==========================

The RTL at 16 lanes was taken from synthesis to a merged GDS by ``make gds``
and through one whole ``signoff run signoff/cda.toml`` (main IHP rules, as at
a release). It took 36 minutes. The verdict was SIGNOFF FAIL on two items;
every other check passed, DRC and LVS included.

Routing
-------

The first detailed routes left one Metal2 marker each time, between two tie
nets at the corner turn's BIST address pins::

   violation type: Short
     srcs: net:net15420 net:net19340
     bbox = (1194.6200, 313.5950) - (1194.8200, 313.6900) on Layer Metal2

Two further router calls and a reroute of the marked nets left it in place.
Tie cells now keep a site free on each side, and the route stage moves the
loads of one of two tie nets of the same kind onto the other tie cell; the
next route closed with no marker and no antenna violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.417 / +2.140 / +2.813 ns
   * - hold slack, func, slow / typical / fast
     - +0.251 / +0.161 / +0.100 ns
   * - clock skew, insertion, port-register skew
     - 0.292, 2.97, 0.187 ns
   * - synthesized / logic cells
     - 94,603 / 89,312
   * - core, cell area, utilization
     - 4.55 mm2, 1.74 mm2, 61.2%
   * - static IR drop
     - 0.026% (0.32 mV)
   * - power (workload)
     - 73.7 mW
   * - slot cycles, goal at 32 lanes
     - 41,726, 37,415 (limit 40,000)

Lines from the report::

   FAIL  rtl          5 of 6 items passed, 1818 s
           fail registers: 865 of 12381 registers' next states differ from the RTL: u_decision.g_entry[0].second, ...
   PASS  lvs          12 of 12 items passed, 1985 s
   PASS  drc          3 of 3 items passed, 2134 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cda (not signed off): 28 passed; failed: rtl, record

Open
----

* ``rtl``: 865 registers were left undecided or different in the register
  comparison with the Verilog, most of them in the decision unit. The
  equivalence checker proves the placed netlist equal to the RTL, and
  sign-off's own ``equiv`` (final netlist against the synthesized one)
  passes. The registers still have to be listed and cleared, or found.
* ``record``: no ``runs/signoff.csv`` yet; a run with ``--record`` is
  needed.
* The IR figure comes from a grid fed over all its TopMetal1 straps, which
  shows little; the chip's real feed points were not given as sources.
