--- a/rtl/cda.sv
+++ b/rtl/cda.sv
@@ -22,10 +22,10 @@
     output logic        ring_out_valid,
     output logic [7:0]  ring_out_data,
 
-    // Scan chains are stitched after synthesis, so these stay open here.
-    /* verilator lint_off UNUSEDSIGNAL */
     input  logic        scan_en,
     input  logic        scan_mode,
+    // Scan chains are stitched after synthesis, so these stay open here.
+    /* verilator lint_off UNUSEDSIGNAL */
     input  logic [7:0]  scan_in,
     /* verilator lint_on UNUSEDSIGNAL */
     output logic [7:0]  scan_out
@@ -232,42 +232,42 @@
     cda_clock_gate u_search_gate (
         .clk         (clk),
         .enable      (gate_en[0]),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (search_clk)
     );
 
     cda_clock_gate u_path_gate (
         .clk         (clk),
         .enable      (gate_en[1]),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (path_clk)
     );
 
     cda_clock_gate u_accum_gate (
         .clk         (clk),
         .enable      (gate_en[2]),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (accum_clk)
     );
 
     cda_clock_gate u_decide_gate (
         .clk         (clk),
         .enable      (gate_en[3]),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (decide_clk)
     );
 
     cda_clock_gate u_result_gate (
         .clk         (clk),
         .enable      (gate_en[4]),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (result_clk)
     );
 
     cda_clock_gate u_capture_gate (
         .clk         (clk),
         .enable      (gate_en[5]),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (capture_clk)
     );
 
@@ -333,7 +333,7 @@
         .LANES (LANES)
     ) u_sequencer (
         .clk             (clk),
-        .scan_mode       (scan_mode),
+        .scan_en         (scan_en),
         .rst_n           (core_rst_n),
         .cfg_load        (cfg_load),
         .cfg_arm         (cfg_arm),
@@ -391,7 +391,7 @@
     // The capture macros and read register share the capture-write branch, which stays open from trigger to the end of analysis.
     cda_sample_in u_sample_in (
         .clk         (clk),
-        .scan_mode   (scan_mode),
+        .scan_en     (scan_en),
         .capture_clk (capture_clk),
         .rst_n       (core_rst_n),
         .smp_valid   (smp_valid),
@@ -464,7 +464,7 @@
         .LANES (LANES)
     ) u_search (
         .clk         (search_clk),
-        .scan_mode   (scan_mode),
+        .scan_en     (scan_en),
         .rst_n       (core_rst_n),
         .sweep_start (sweep_start),
         .sweep_kind  (sweep_kind),
@@ -507,7 +507,7 @@
         .ROT_LATENCY (4)
     ) u_reconstruct (
         .clk         (decide_clk),
-        .scan_mode   (scan_mode),
+        .scan_en     (scan_en),
         .rst_n       (core_rst_n),
         .sweep_start (sweep_start),
         .sweep_kind  (sweep_kind),
@@ -546,7 +546,7 @@
         .WIDTH (18)
     ) u_stage_a (
         .clk         (path_clk),
-        .scan_mode   (scan_mode),
+        .scan_en     (scan_en),
         .rst_n       (core_rst_n),
         .sweep_start (sweep_start),
         .in_valid    (fa_valid),
@@ -568,7 +568,7 @@
 
     cda_corner_turn u_corner_turn (
         .clk         (path_clk),
-        .scan_mode   (scan_mode),
+        .scan_en     (scan_en),
         .rst_n       (core_rst_n),
         .sweep_start (sweep_start),
         .a4_valid    (a4_valid),
@@ -583,7 +583,7 @@
         .WIDTH (22)
     ) u_stage_b (
         .clk         (path_clk),
-        .scan_mode   (scan_mode),
+        .scan_en     (scan_en),
         .rst_n       (core_rst_n),
         .sweep_start (sweep_start),
         .in_valid    (b_valid),
@@ -607,7 +607,7 @@
     // Every tree walk sums both memories: the branch power after pass 1 and the error after the error pass.
     cda_accumulator u_accumulator (
         .clk          (accum_clk),
-        .scan_mode    (scan_mode),
+        .scan_en      (scan_en),
         .rst_n        (core_rst_n),
         .sweep_start  (sweep_start),
         .sweep_kind   (sweep_kind),
@@ -632,7 +632,7 @@
     // Decisions and estimates
     cda_decision u_decision (
         .clk               (decide_clk),
-        .scan_mode         (scan_mode),
+        .scan_en           (scan_en),
         .rst_n             (core_rst_n),
         .sweep_start       (sweep_start),
         .sweep_kind        (sweep_kind),
@@ -704,7 +704,7 @@
         .LANES (LANES)
     ) u_result_out (
         .clk             (result_clk),
-        .scan_mode       (scan_mode),
+        .scan_en         (scan_en),
         .rst_n           (core_rst_n),
         .stream_start    (stream_start),
         .slot_count      (slot_count),
--- a/rtl/cda_accumulator.sv
+++ b/rtl/cda_accumulator.sv
@@ -1,7 +1,7 @@
 // Code power and error accumulators
 module cda_accumulator (
     input  logic               clk,
-    input  logic               scan_mode,
+    input  logic               scan_en,
     // Assertions use rst_n as their disable condition
     /* verilator lint_off SYNCASYNCNET */
     input  logic               rst_n,
@@ -80,7 +80,7 @@
     cda_clock_gate u_s1_gate (
         .clk         (clk),
         .enable      (take),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (s1_clk)
     );
 
@@ -143,7 +143,7 @@
     cda_clock_gate u_s2_gate (
         .clk         (clk),
         .enable      (s1_valid),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (s2_clk)
     );
 
@@ -202,7 +202,7 @@
     cda_clock_gate u_s3_gate (
         .clk         (clk),
         .enable      (s2_valid),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (s3_clk)
     );
 
@@ -323,14 +323,14 @@
     cda_clock_gate u_t1_gate (
         .clk         (clk),
         .enable      (tree_active),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (t1_clk)
     );
 
     cda_clock_gate u_t2_gate (
         .clk         (clk),
         .enable      (t1_valid),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (t2_clk)
     );
 
@@ -390,7 +390,7 @@
     cda_clock_gate u_power_read_gate (
         .clk         (clk),
         .enable      (power_read_issued),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (power_read_clk)
     );
 
@@ -399,7 +399,7 @@
     cda_clock_gate u_error_read_gate (
         .clk         (clk),
         .enable      (error_read_issued),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (error_read_clk)
     );
 
@@ -423,7 +423,7 @@
     cda_clock_gate u_hold_gate (
         .clk         (clk),
         .enable      (t2_valid & ~t2_odd),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (hold_clk)
     );
 
@@ -478,7 +478,7 @@
     cda_clock_gate u_half_gate (
         .clk         (clk),
         .enable      (s3_valid | tree_sum),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (half_clk)
     );
 
@@ -527,7 +527,7 @@
     cda_clock_gate u_write_gate (
         .clk         (clk),
         .enable      (half_power | half_error),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (write_clk)
     );
 
--- a/rtl/cda_cordic.sv
+++ b/rtl/cda_cordic.sv
@@ -1,7 +1,7 @@
 // Iterative angle CORDIC
 module cda_cordic (
     input  logic        clk,
-    input  logic        scan_mode,
+    input  logic        scan_en,
     input  logic        rst_n,
     input  logic        start,
     input  logic [71:0] x_in,
@@ -153,28 +153,28 @@
     cda_clock_gate u_wide_gate (
         .clk         (clk),
         .enable      (wide_enable),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (wide_clk)
     );
 
     cda_clock_gate u_turn_gate (
         .clk         (clk),
         .enable      (turn_enable),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (turn_clk)
     );
 
     cda_clock_gate u_angle_gate (
         .clk         (clk),
         .enable      (angle_enable),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (angle_clk)
     );
 
     cda_clock_gate u_result_gate (
         .clk         (clk),
         .enable      (result_enable),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (result_clk)
     );
 
--- a/rtl/cda_corner_turn.sv
+++ b/rtl/cda_corner_turn.sv
@@ -1,7 +1,7 @@
 // Corner-turn memory between the transform stages
 module cda_corner_turn (
     input  logic               clk,
-    input  logic               scan_mode,
+    input  logic               scan_en,
     // Assertions use rst_n as their disable condition
     /* verilator lint_off SYNCASYNCNET */
     input  logic               rst_n,
@@ -151,7 +151,7 @@
     cda_clock_gate u_slot_gate (
         .clk         (clk),
         .enable      (slot_valid),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (slot_clk)
     );
 
--- a/rtl/cda_decision.sv
+++ b/rtl/cda_decision.sv
@@ -1,7 +1,7 @@
 // Code decisions and estimates
 module cda_decision (
     input  logic         clk,
-    input  logic         scan_mode,
+    input  logic         scan_en,
     input  logic         rst_n,
 
     // Sequencer steps
@@ -248,21 +248,21 @@
     cda_clock_gate u_operand_gate (
         .clk         (clk),
         .enable      (mul_go),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (operand_clk)
     );
 
     cda_clock_gate u_shift_gate (
         .clk         (clk),
         .enable      (mul_go || mul_running),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (shift_clk)
     );
 
     cda_clock_gate u_low_gate (
         .clk         (clk),
         .enable      (!mul_go && mul_running),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (low_clk)
     );
 
@@ -290,7 +290,7 @@
 
     cda_cordic u_cordic (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .rst_n     (rst_n),
         .start     (cordic_go),
         .x_in      (cordic_x),
@@ -301,7 +301,7 @@
 
     cda_divider u_divider (
         .clk       (clk),
-        .scan_mode (scan_mode),
+        .scan_en   (scan_en),
         .rst_n     (rst_n),
         .start     (divide_go),
         .dividend  (e_sum),
@@ -961,21 +961,21 @@
     cda_clock_gate u_freq_gate (
         .clk         (clk),
         .enable      (freq_enable),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (freq_clk)
     );
 
     cda_clock_gate u_phase_gate (
         .clk         (clk),
         .enable      (phase_enable),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (phase_clk)
     );
 
     cda_clock_gate u_evm_gate (
         .clk         (clk),
         .enable      (evm_enable),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (evm_clk)
     );
 
@@ -1034,14 +1034,14 @@
     cda_clock_gate u_acc_x_gate (
         .clk         (clk),
         .enable      (acc_x_enable),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (acc_x_clk)
     );
 
     cda_clock_gate u_acc_y_gate (
         .clk         (clk),
         .enable      (acc_y_enable),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (acc_y_clk)
     );
 
@@ -1093,14 +1093,14 @@
     cda_clock_gate u_total_gate (
         .clk         (clk),
         .enable      (total_enable),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (total_clk)
     );
 
     cda_clock_gate u_limit_gate (
         .clk         (clk),
         .enable      (state == ST_SEL_SCALE && mul_done),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (limit_clk)
     );
 
@@ -1146,14 +1146,14 @@
     cda_clock_gate u_even_gate (
         .clk         (clk),
         .enable      (read_valid_pipe[2] && !read_addr_pipe[2][0]),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (even_clk)
     );
 
     cda_clock_gate u_pair_gate (
         .clk         (clk),
         .enable      (read_valid_pipe[2] && read_addr_pipe[2][0]),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (pair_clk)
     );
 
@@ -1232,7 +1232,7 @@
         cda_clock_gate u_slot_gate (
             .clk         (clk),
             .enable      (even_write || odd_write),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (slot_clk)
         );
 
@@ -1434,21 +1434,21 @@
         cda_clock_gate u_sum_gate (
             .clk         (clk),
             .enable      (sums_clear || take),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (sum_clk)
         );
 
         cda_clock_gate u_recent_gate (
             .clk         (clk),
             .enable      (take),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (recent_clk)
         );
 
         cda_clock_gate u_child_gate (
             .clk         (clk),
             .enable      (sums_clear || pair_take),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (child_clk)
         );
 
@@ -1599,7 +1599,7 @@
         cda_clock_gate u_slot_gate (
             .clk         (clk),
             .enable      (fill || (queue_pop && i < DEPTH - 1)),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (slot_clk)
         );
 
@@ -1724,14 +1724,14 @@
         cda_clock_gate u_code_gate (
             .clk         (clk),
             .enable      (code_enable),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (code_clk)
         );
 
         cda_clock_gate u_base_gate (
             .clk         (clk),
             .enable      (base_enable),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (base_clk)
         );
 
@@ -1789,14 +1789,14 @@
             cda_clock_gate u_amp_gate (
                 .clk         (clk),
                 .enable      (amp_enable),
-                .test_enable (scan_mode),
+                .test_enable (scan_en),
                 .gated_clk   (amp_clk)
             );
 
             cda_clock_gate u_thr_gate (
                 .clk         (clk),
                 .enable      (thr_enable),
-                .test_enable (scan_mode),
+                .test_enable (scan_en),
                 .gated_clk   (thr_clk)
             );
 
--- a/rtl/cda_divider.sv
+++ b/rtl/cda_divider.sv
@@ -1,7 +1,7 @@
 // Serial EVM divider
 module cda_divider (
     input  logic        clk,
-    input  logic        scan_mode,
+    input  logic        scan_en,
     input  logic        rst_n,
     input  logic        start,
     input  logic [55:0] dividend,
@@ -67,14 +67,14 @@
     cda_clock_gate u_remainder_gate (
         .clk         (clk),
         .enable      (start || busy),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (remainder_clk)
     );
 
     cda_clock_gate u_divisor_gate (
         .clk         (clk),
         .enable      (start),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (divisor_clk)
     );
 
--- a/rtl/cda_fwht.sv
+++ b/rtl/cda_fwht.sv
@@ -3,7 +3,7 @@
     parameter int WIDTH = 18
 ) (
     input  logic                    clk,
-    input  logic                    scan_mode,
+    input  logic                    scan_en,
     input  logic                    rst_n,
     input  logic                    sweep_start,
     // The clock gate's latch model reads its enable as an asynchronous input
@@ -108,7 +108,7 @@
             cda_clock_gate u_level_gate (
                 .clk         (clk),
                 .enable      (x_valid),
-                .test_enable (scan_mode),
+                .test_enable (scan_en),
                 .gated_clk   (level_clk)
             );
 
--- a/rtl/cda_reconstruct.sv
+++ b/rtl/cda_reconstruct.sv
@@ -3,7 +3,7 @@
     parameter int ROT_LATENCY = 5
 ) (
     input  logic         clk,
-    input  logic         scan_mode,
+    input  logic         scan_en,
     input  logic         rst_n,
 
     // Sweep control
@@ -202,7 +202,7 @@
         cda_clock_gate u_pending_gate (
             .clk         (clk),
             .enable      (load),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (pending_clk)
         );
 
@@ -218,7 +218,7 @@
         cda_clock_gate u_word_gate (
             .clk         (clk),
             .enable      (take || step || pack_valid[e]),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (word_clk)
         );
 
@@ -441,7 +441,7 @@
     cda_clock_gate u_window_gate (
         .clk         (clk),
         .enable      (stage1_valid),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (window_clk)
     );
 
@@ -453,7 +453,7 @@
     cda_clock_gate u_window_power_gate (
         .clk         (clk),
         .enable      (stage1_valid && stage1_last),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (window_power_clk)
     );
 
@@ -512,7 +512,7 @@
     cda_clock_gate u_mul_gate (
         .clk         (clk),
         .enable      (cross_go || mul_steps != 4'd0),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (mul_clk)
     );
 
@@ -581,28 +581,28 @@
     cda_clock_gate u_corr_s_gate (
         .clk         (clk),
         .enable      (sweep_start || window_done),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (corr_s_clk)
     );
 
     cda_clock_gate u_corr_d_i_gate (
         .clk         (clk),
         .enable      (sweep_start || (mul_done && !product_index[1])),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (corr_d_i_clk)
     );
 
     cda_clock_gate u_corr_d_q_gate (
         .clk         (clk),
         .enable      (sweep_start || (mul_done && product_index[1])),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (corr_d_q_clk)
     );
 
     cda_clock_gate u_previous_gate (
         .clk         (clk),
         .enable      ((mul_done && product_index == 2'd3) || (window_done && windows_seen == 4'd0)),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (previous_clk)
     );
 
--- a/rtl/cda_result_out.sv
+++ b/rtl/cda_result_out.sv
@@ -3,7 +3,7 @@
     parameter int LANES = 32
 ) (
     input  logic             clk,
-    input  logic             scan_mode,
+    input  logic             scan_en,
     input  logic             rst_n,
     input  logic             stream_start,
 
@@ -172,7 +172,7 @@
         cda_clock_gate u_entry_gate (
             .clk         (clk),
             .enable      (push && write_ptr == 2'(k)),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (entry_clk)
         );
 
--- a/rtl/cda_sample_in.sv
+++ b/rtl/cda_sample_in.sv
@@ -1,7 +1,7 @@
 // Sample input and capture writer
 module cda_sample_in (
     input  logic        clk,
-    input  logic        scan_mode,
+    input  logic        scan_en,
     input  logic        capture_clk,
     input  logic        rst_n,
     input  logic        smp_valid,
@@ -79,7 +79,7 @@
     cda_clock_gate u_low_chip_gate (
         .clk         (capture_clk),
         .enable      (chip_taken && !chip_index[0]),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (low_chip_clk)
     );
 
@@ -88,7 +88,7 @@
     cda_clock_gate u_word_gate (
         .clk         (capture_clk),
         .enable      (chip_taken && chip_index[0]),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (word_clk)
     );
 
--- a/rtl/cda_search.sv
+++ b/rtl/cda_search.sv
@@ -3,7 +3,7 @@
     parameter int LANES = 32
 ) (
     input  logic               clk,
-    input  logic               scan_mode,
+    input  logic               scan_en,
     // Assertions use rst_n as their disable condition
     /* verilator lint_off SYNCASYNCNET */
     input  logic               rst_n,
@@ -196,7 +196,7 @@
         cda_clock_gate u_half_gate (
             .clk         (clk),
             .enable      (clear),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (half_clk)
         );
 
@@ -321,7 +321,7 @@
     cda_clock_gate u_best_gate (
         .clk         (clk),
         .enable      (better),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (best_clk)
     );
 
--- a/rtl/cda_sequencer.sv
+++ b/rtl/cda_sequencer.sv
@@ -3,7 +3,7 @@
     parameter int LANES = 32
 ) (
     input  logic             clk,
-    input  logic             scan_mode,
+    input  logic             scan_en,
     input  logic             rst_n,
 
     input  logic             cfg_load,
@@ -360,7 +360,7 @@
     cda_clock_gate u_boundary_gate (
         .clk         (clk),
         .enable      (step_finished && step == STEP_ROUND && last_round),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (boundary_clk)
     );
 
@@ -378,7 +378,7 @@
     cda_clock_gate u_slot_gate (
         .clk         (clk),
         .enable      (step_finished && step == STEP_EVM),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (slot_clk)
     );
 
@@ -533,7 +533,7 @@
     cda_clock_gate u_sweep_gate (
         .clk         (clk),
         .enable      (sweep_launch),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (sweep_clk)
     );
 
@@ -568,7 +568,7 @@
     cda_clock_gate u_chip_gate (
         .clk         (clk),
         .enable      (sweep_launch || chip_read),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (chip_clk)
     );
 
@@ -597,7 +597,7 @@
         cda_clock_gate u_symbol_gate (
             .clk         (clk),
             .enable      (sweep_launch || pre_take || chip_take),
-            .test_enable (scan_mode),
+            .test_enable (scan_en),
             .gated_clk   (symbol_clk)
         );
 
@@ -670,7 +670,7 @@
     cda_clock_gate u_write_gate (
         .clk         (clk),
         .enable      (write_take),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (write_clk)
     );
 
@@ -713,7 +713,7 @@
     cda_clock_gate u_analysis_count_gate (
         .clk         (clk),
         .enable      (capture_end || engine == SEARCH || engine == ANALYSE),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (analysis_count_clk)
     );
 
@@ -730,7 +730,7 @@
     cda_clock_gate u_search_count_gate (
         .clk         (clk),
         .enable      (capture_end || (engine == SEARCH && (cap_req || search_cycles != 16'd0))),
-        .test_enable (scan_mode),
+        .test_enable (scan_en),
         .gated_clk   (search_count_clk)
     );
 
