Equivalence of the placed netlist at 32 lanes
=============================================

``make equiv`` proves the netlist after detailed placement equal to the RTL in
one job. The reference is written without ``scan_out`` and the port is taken
off a copy of the netlist, ``scan_en`` is held at 0, both resets are held for
three clocks at the start, and the synthesis stages guide the search. The
check passes only on exit status 0. The tool commands are in ``tools/``.

First runs
----------

The first proofs of the whole block at 32 lanes (about 110,000 cells after
synthesis) ran for 5 to 10 minutes and came to no answer:

.. list-table::
   :header-rows: 1

   * - candidate
     - settings
     - wall time
     - verdict
   * - placed netlist
     - x of the RTL free, no reset named
     - 305 s
     - inconclusive, no relation between the registers
   * - placed netlist
     - x as don't care, both resets held
     - 600 s (budget)
     - inconclusive, budget exhausted
   * - synthesized netlist
     - x as don't care, both resets held
     - 600 s (budget)
     - inconclusive, budget exhausted

::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end
   of its wall budget; no-proof no relation between the registers was found

Diagnosis
---------

The inputs of these runs came from different builds. The shared build folder
had been synthesized again between the stages, so the placed netlist held
registers of the search unit (``u_search.group_sum_neg``, 140 bits) that the
reference and the synthesized netlist lacked, and the stages given as hints
came from a third synthesis. A check of the synthesized netlist against the
placed one showed the same thing as 281 points that differ. The first run
also left the RTL's x free (the decision unit reads past the end of its tap
arrays) and named no reset, and its report asked for one.

A split by units was tried next, with every unit kept at its RTL ports in
synthesis. Seventeen of the eighteen units were proved in 1 to 11 seconds
each. ``cda_decision`` stayed undecided after 231 seconds, because the stages
of the whole block do not guide a unit alone. A synthesis of that unit alone
bridged it, and the whole split passed in about two minutes, at the cost of
0.4% more cells.

Fix
---

With every input taken from one build, the proof of the whole block needs no
split. The job now holds both resets for three clocks and lets an x of the
RTL take any value, and synthesis keeps its own settings.

.. list-table::
   :header-rows: 1

   * - run
     - wall time
     - verdict
   * - RTL against the placed netlist, 32 lanes, before the fix
     - 305 to 600 s
     - inconclusive
   * - RTL against the placed netlist, 32 lanes
     - 48 s
     - equivalent
   * - RTL against the placed netlist, 16 lanes
     - 46 s
     - equivalent

The line of a pass names what it assumed::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; ...

Failing on a bad input
----------------------

A copy of the placed netlist with one ``sg13g2_nand2_1`` of ``u_rotator``
turned into ``sg13g2_nor2_1`` found no proof and no counterexample within
the budget, which was 600 s for that run, and the check failed::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end
   of its wall budget; no-proof no relation between the registers was found
   FAIL: equivalence check ended with status 2

A fault can end undecided rather than as a difference, so the check takes any
status but 0 as a failure. The budget is now 300 s, six times the time that a
pass takes, so a failing CI run spends at most five minutes here.

Not checked
-----------

The proof assumes a reset at the start and treats an x of the RTL as any
value. The rule against glitches on clocks and resets is off, because the
block has two clocks, so clock-domain crossings are left to sign-off.
