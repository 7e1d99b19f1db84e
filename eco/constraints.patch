--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -11,10 +11,14 @@
 set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
 set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]
 
-# Hold test mode on, which bypasses the reset synchronizers and opens the clock gates
+# Hold test mode on, which bypasses the reset synchronizers
 set_case_analysis 1 [get_ports scan_mode]
-# Hold shift on, so every flop takes its scan input
-set_case_analysis 1 [get_ports scan_en]
+
+# Leave scan_en free
+# It selects between shift and capture and opens the clock gates while
+# shifting, so its paths to the scan pins and to the gates' test pins are
+# timed here as an input within the scan port budget. Capture paths are timed
+# at the shift rate too.
 
 # Derate for on-chip variation
 set_timing_derate -early 0.95
