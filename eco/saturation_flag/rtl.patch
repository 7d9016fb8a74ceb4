--- a/rtl/accumulate.sv
+++ b/rtl/accumulate.sv
@@ -20,7 +20,8 @@
   output logic [1119:0] acc_result,
   output logic [13:0]   acc_inliers,
   output logic [13:0]   acc_normal_rejects,
-  output logic [13:0]   acc_distance_rejects
+  output logic [13:0]   acc_distance_rejects,
+  output logic          acc_saturated
 );
 
   localparam int Terms = 28;
@@ -320,6 +321,32 @@
       end
     end
 
+    // Saturation flag of e, the last lane's last term. Within a tile no other term of that lane
+    // can reach the upper bound, so the lane's upper clamp is the clamp of e.
+    if (lane == Lanes - 1) begin : g_flag
+      logic acc_lane_saturated;
+      logic acc_result_saturated;
+
+      always_ff @(posedge clk) begin
+        if (rst || acc_lane_clear[lane]) begin
+          acc_lane_saturated <= 1'b0;
+        end else if (acc_lane_term_valid && sum > 41'sh0_7F_FFFF_FFFF) begin
+          acc_lane_saturated <= 1'b1;
+        end
+      end
+
+      // The lane's clear repeats the copy pulse, so this loads with the result registers
+      always_ff @(posedge clk) begin
+        if (rst) begin
+          acc_result_saturated <= 1'b0;
+        end else if (acc_lane_clear[lane]) begin
+          acc_result_saturated <= acc_lane_saturated;
+        end
+      end
+
+      assign acc_saturated = acc_result_saturated;
+    end
+
     for (genvar k = 0; k < Count; k++) begin : g_result
       assign acc_result[40*(Base+k) +: 40] = acc_ring[k];
     end
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -45,10 +45,11 @@
   input  logic [1119:0] acc_result,          // term t at [40t+39:40t]
   input  logic [13:0]   acc_inliers,
   input  logic [13:0]   acc_normal_rejects,
-  input  logic [13:0]   acc_distance_rejects
+  input  logic [13:0]   acc_distance_rejects,
+  input  logic          acc_saturated
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5A1C, 8'h02, 5'b0, 3'(ASSOC_INTERVAL)};
+  localparam logic [31:0] ID_VALUE = {16'h5A1C, 8'h03, 5'b0, 3'(ASSOC_INTERVAL)};
 
   localparam logic [11:0] NORMAL_COS_RESET = 12'h6EE;
   localparam logic [31:0] DIST_SQ_RESET    = 32'h0001_0000;
@@ -527,13 +528,13 @@
     end
   end
 
-  // Word 28 holds RESULT_INLIERS low and RESULT_TILE high, word 29 the normal and distance rejects,
-  // the others a term's halves.
+  // Word 28 holds RESULT_INLIERS low, with the saturation flag at bit 16, and RESULT_TILE high,
+  // word 29 the normal and distance rejects, the others a term's halves.
   assign result_index = access_addr[5:1];
 
   always_comb begin
     if (result_index == 5'd28) begin
-      result_value = access_addr[0] ? {16'b0, result_tile} : {18'b0, result_inliers};
+      result_value = access_addr[0] ? {16'b0, result_tile} : {15'b0, acc_saturated, 2'b0, result_inliers};
     end else if (result_index == 5'd29) begin
       result_value = access_addr[0] ? {18'b0, result_distance_rejects} : {18'b0, result_normal_rejects};
     end else if (access_addr[0]) begin
--- a/rtl/saluzzo_icp.sv
+++ b/rtl/saluzzo_icp.sv
@@ -81,6 +81,7 @@
   logic [1119:0] acc_result;
   logic [13:0]   acc_inliers;
   logic [13:0]   acc_normal_rejects;
+  logic          acc_saturated;
   logic [13:0]   acc_distance_rejects;
 
   reg_port u_reg_port (
@@ -139,7 +140,8 @@
     .acc_result        (acc_result),
     .acc_inliers       (acc_inliers),
     .acc_normal_rejects   (acc_normal_rejects),
-    .acc_distance_rejects (acc_distance_rejects)
+    .acc_distance_rejects (acc_distance_rejects),
+    .acc_saturated        (acc_saturated)
   );
 
   // RENDER
@@ -442,7 +444,8 @@
     .acc_result   (acc_result),
     .acc_inliers  (acc_inliers),
     .acc_normal_rejects   (acc_normal_rejects),
-    .acc_distance_rejects (acc_distance_rejects)
+    .acc_distance_rejects (acc_distance_rejects),
+    .acc_saturated        (acc_saturated)
   );
 
 endmodule
