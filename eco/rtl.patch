--- a/rtl/cda_ring_node.sv
+++ b/rtl/cda_ring_node.sv
@@ -48,6 +48,8 @@
     logic        in_valid_q;
     logic [7:0]  in_data_q;
     logic [1:0]  in_pos_q;
+    logic        frame_aligned_q;
+    logic        in_valid;
 
     // Frame addressed to this node
     logic        frame_mine_q;
@@ -89,6 +91,16 @@
     logic [7:0]  read_data;
     logic [7:0]  out_data_d;
 
+    // Align to frames after a ring reset. The flag clears on an edge in reset
+    // with a byte on the input and sets on any idle edge, in reset or not, so
+    // a frame cut by the reset is dropped up to the next idle edge. It has no
+    // reset of its own, because idle edges during the reset must count.
+    always_ff @(posedge ring_clk) begin
+        frame_aligned_q <= !ring_in_valid || (frame_aligned_q && ring_rst_n);
+    end
+
+    assign in_valid = in_valid_q && frame_aligned_q;
+
     // Sample the ring input and count bytes within a frame. Position 0 also
     // stands for an idle cycle, so positions 1 and 2 imply a valid byte.
     always_ff @(posedge ring_clk or negedge ring_rst_n) begin
@@ -97,7 +109,7 @@
             in_pos_q <= 2'd0;
         end else begin
             in_valid_q <= ring_in_valid;
-            if (ring_in_valid && in_valid_q && in_pos_q != 2'd2) begin
+            if (ring_in_valid && in_valid && in_pos_q != 2'd2) begin
                 in_pos_q <= in_pos_q + 2'd1;
             end else begin
                 in_pos_q <= 2'd0;
@@ -112,7 +124,7 @@
     end
 
     // Decode the byte in the input stage
-    assign head = in_valid_q && in_pos_q == 2'd0;
+    assign head = in_valid && in_pos_q == 2'd0;
     assign head_done = in_data_q[7];
     assign head_hop = in_data_q[6:0];
     assign execute = in_pos_q == 2'd2 && frame_mine_q;
@@ -267,8 +279,8 @@
             ring_out_valid <= 1'b0;
             ring_out_data <= 8'd0;
         end else begin
-            ring_out_valid <= in_valid_q;
-            if (in_valid_q) begin
+            ring_out_valid <= in_valid;
+            if (in_valid) begin
                 ring_out_data <= out_data_d;
             end
         end
