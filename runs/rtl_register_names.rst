Register comparison with the RTL
================================

The whole sign-off at 16 lanes (``signoff_lanes16.rst``) failed the ``rtl``
check, which compares the final netlist with the Verilog register by
register. The equivalence checker proves the same netlist equal to the RTL,
so the fault lay in how registers were paired, not in the logic.

Cause
-----

The check was run alone on the placed netlist (``--only rtl`` with the DEF
of detailed placement) at commit ``fac98eb``::

   FAIL  rtl  5 of 6 items passed, 332 s
     fail registers: 866 of 12381 registers' next states differ from the RTL:
       u_decision.g_entry[0].second, ... and 861 more
     note: 912 registers of the RTL have no partner: act_amp_i[75], ...
     note: 912 registers of the final netlist have no partner:
       u_decision.ent_amp[0][0][0], ...

Three naming faults in the decision unit stood behind it:

* The entry table's two-level arrays (``ent_sum``, ``ent_count``,
  ``ent_amp``, ``ent_mod`` as ``[ENTRIES][2]``) were named
  ``ent_sum[e][b][bit]`` by synthesis and ``ent_sum[e][k]`` with one flat
  bit index by the check's RTL reader, so they had no partner.
* ``ent_amp`` and ``ent_mod`` drive the unit's outputs directly, and the
  reader named them after the top-level nets (``act_amp_i``).
* ``tap_valid`` was an array of one-bit elements. Tracing the reader's
  netlist showed ``tap_valid[0]`` fed by stage B's level-4 valid, which is
  tap 6: the reader's flat names ran in the opposite order to the
  elements. Only tap 3, the middle one, paired correctly, and every
  register behind the taps (``second``, ``word_data``, the sums) differed
  with it.

A ``[[retimed]]`` entry for ``u_decision.*`` also made the check pass, but it
left the whole decision unit to random cycles. That entry was not kept.

Fix
---

Commit ``299fb74`` declares the entry arrays, ``word_data`` and ``tap_valid``
as packed vectors with the same indexing, so that every register bit has the
same name in the RTL and in the netlist. Synthesis gives 95,312 cells against
94,611 before (cell area 0.2% larger), the decision unit benches and the top-level bench pass, and the
equivalence checker proves the placed netlist equal to the RTL.

.. list-table::
   :header-rows: 1

   * - run
     - registers compared
     - different
     - no partner
     - resting on random cycles
   * - before, ``fac98eb``
     - 12,381
     - 866
     - 912 each side
     - not reported
   * - ``[[retimed]]`` for the decision unit, not kept
     - 12,381
     - 0
     - 0
     - 728 points
   * - after, ``299fb74``
     - 13,293
     - 0
     - 0
     - 723 points (multipliers of the rotator, accumulator and
       reconstruct units)

The 723 points that rest on 20,000 random cycles are products that the
check's solver leaves undecided. The equivalence checker proves them.
