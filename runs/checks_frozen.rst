Own checks on the frozen layout
===============================

``make own-checks CHECK_NETLIST=build/route/final.v
CHECK_DB=build/route/final.odb`` was run on the routed block of commit
``f972cb3`` (RTL of ``299fb74``), after its whole sign-off run. Every check
passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
   * - scan shift, routed netlist
     - eight chains of 1,868 (six), 1,869 and 214 flops shift a pattern in
       and out, lengths as the stitching listed them
     - every chain
   * - four-state, RTL and routed netlist
     - ``res_valid``, ``res_last``, ``ring_out_valid`` and ``scan_out``
       known after reset
     - no unknown control output
   * - idle ratio, extracted parasitics
     - 6.9%
     - 15%
   * - utilization after routing
     - 61.5% (core 2,526.7 x 1,806.8 um)
     - none
   * - port-register skew, ``clk``, slow / fast
     - 0.114 / 0.089 ns over 218 registers
     - 0.300 ns
   * - port-register skew, ``ring_clk``, slow / fast
     - 0.013 / 0.006 ns over 20 registers
     - 0.800 ns
   * - ``clk`` insertion at its registers, slow / fast
     - 2.734 to 3.530 / 1.166 to 1.524 ns
     - none
   * - withdrawn 2048x64 macro
     - no instance in 10 netlists, four capture banks in each
     - no instance

Lines from the log::

   PASS: scan shift through eight chains of 1868 1868 1868 1868 1868 1868 1869 214 flops
   PASS: res_valid, res_last, ring_out_valid and scan_out known after reset in the RTL and in build/route/final.v
   PASS: idle ratio 6.9%, limit 15.0% (extracted parasitics, propagated clocks)
   port skew: clk port registers 218, arrival 3.355 to 3.469 ns, mean 3.425 ns, skew 0.114 ns, farthest 0.070 ns from the mean, limit 0.300 ns
   PASS: no RM_IHPSG13_1P_2048x64_c2_bm_bist in 10 netlists
   PASS: own checks
