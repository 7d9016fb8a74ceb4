diff -ru a/rtl/accumulate.sv b/rtl/accumulate.sv
--- a/rtl/accumulate.sv	2026-12-23 15:12:51.407625073 +0000
+++ b/rtl/accumulate.sv	2026-12-23 15:12:51.669028360 +0000
@@ -9,13 +9,18 @@
   input  logic          a15_valid,
   input  logic          a15_last,
   input  logic          a15_inlier,
+  input  logic          a15_hit,
+  input  logic          a15_normal_pass,
+  input  logic          a15_distance_pass,
   input  logic [15:0]   a15_residual,
   input  logic [7:0]    a15_weight,
   input  logic [71:0]   a15_jacobian,
 
   output logic          acc_copy,
   output logic [1119:0] acc_result,
-  output logic [13:0]   acc_inliers
+  output logic [13:0]   acc_inliers,
+  output logic [13:0]   acc_normal_rejects,
+  output logic [13:0]   acc_distance_rejects
 );
 
   localparam int Terms = 28;
@@ -114,6 +119,8 @@
   logic                 acc_inlier_clear;
   logic                 acc_inlier_clk;
   logic [13:0]          acc_inlier_count;
+  logic                 acc_normal_reject;
+  logic                 acc_distance_reject;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -123,6 +130,8 @@
       acc_copy <= 1'b0;
       acc_lane_clear <= '0;
       acc_inlier_clear <= 1'b0;
+      acc_normal_reject <= 1'b0;
+      acc_distance_reject <= 1'b0;
     end else begin
       acc_operand_valid <= a15_valid & a15_inlier;
       acc_scaled_valid <= acc_operand_valid;
@@ -130,6 +139,8 @@
       acc_copy <= acc_final_delay[CopyDelay-2];
       acc_lane_clear <= {Lanes{acc_final_delay[CopyDelay-2]}};
       acc_inlier_clear <= acc_final_delay[CopyDelay-2];
+      acc_normal_reject <= a15_valid & a15_hit & ~a15_normal_pass;
+      acc_distance_reject <= a15_valid & a15_hit & ~a15_distance_pass;
     end
   end
 
@@ -147,6 +158,37 @@
 
   assign acc_inliers = acc_inlier_count;
 
+  // GATE REJECT COUNTS
+
+  // Counted, copied and cleared with the inlier count. A hit that fails both
+  // tests counts in both.
+  logic        acc_normal_clk;
+  logic        acc_distance_clk;
+  logic [13:0] acc_normal_count;
+  logic [13:0] acc_distance_count;
+
+  clock_gate u_gate_normal_rejects (.clk(clk), .enable(acc_normal_reject | acc_inlier_clear | rst), .test_enable(dft_scan_en), .gated_clk(acc_normal_clk));
+  clock_gate u_gate_distance_rejects (.clk(clk), .enable(acc_distance_reject | acc_inlier_clear | rst), .test_enable(dft_scan_en), .gated_clk(acc_distance_clk));
+
+  always_ff @(posedge acc_normal_clk) begin
+    if (rst || acc_inlier_clear) begin
+      acc_normal_count <= '0;
+    end else begin
+      acc_normal_count <= acc_normal_count + 14'd1;
+    end
+  end
+
+  always_ff @(posedge acc_distance_clk) begin
+    if (rst || acc_inlier_clear) begin
+      acc_distance_count <= '0;
+    end else begin
+      acc_distance_count <= acc_distance_count + 14'd1;
+    end
+  end
+
+  assign acc_normal_rejects = acc_normal_count;
+  assign acc_distance_rejects = acc_distance_count;
+
   // MULTIPLIER LANES
 
   for (genvar lane = 0; lane < Lanes; lane++) begin : g_lane
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-23 15:12:51.408868852 +0000
+++ b/rtl/reg_file.sv	2026-12-23 15:12:51.669537591 +0000
@@ -43,10 +43,12 @@
   // RESULTS
   input  logic          acc_copy,
   input  logic [1119:0] acc_result,          // term t at [40t+39:40t]
-  input  logic [13:0]   acc_inliers
+  input  logic [13:0]   acc_inliers,
+  input  logic [13:0]   acc_normal_rejects,
+  input  logic [13:0]   acc_distance_rejects
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5A1C, 8'h01, 5'b0, 3'(ASSOC_INTERVAL)};
+  localparam logic [31:0] ID_VALUE = {16'h5A1C, 8'h02, 5'b0, 3'(ASSOC_INTERVAL)};
 
   localparam logic [11:0] NORMAL_COS_RESET = 12'h6EE;
   localparam logic [31:0] DIST_SQ_RESET    = 32'h0001_0000;
@@ -437,6 +439,8 @@
 
   logic [39:0] result_term [28];
   logic [13:0] result_inliers;
+  logic [13:0] result_normal_rejects;
+  logic [13:0] result_distance_rejects;
   logic [15:0] result_tile;
   logic        result_enable;
   logic        result_clk;
@@ -455,9 +459,13 @@
     if (rst) begin
       result_inliers <= '0;
       result_tile    <= '0;
+      result_normal_rejects   <= '0;
+      result_distance_rejects <= '0;
     end else begin
       result_inliers <= acc_inliers;
       result_tile    <= tile_count - 16'd1;
+      result_normal_rejects   <= acc_normal_rejects;
+      result_distance_rejects <= acc_distance_rejects;
     end
   end
 
@@ -519,12 +527,15 @@
     end
   end
 
-  // Word 28 holds RESULT_INLIERS low and RESULT_TILE high, the others a term's halves.
+  // Word 28 holds RESULT_INLIERS low and RESULT_TILE high, word 29 the normal and distance rejects,
+  // the others a term's halves.
   assign result_index = access_addr[5:1];
 
   always_comb begin
     if (result_index == 5'd28) begin
       result_value = access_addr[0] ? {16'b0, result_tile} : {18'b0, result_inliers};
+    end else if (result_index == 5'd29) begin
+      result_value = access_addr[0] ? {18'b0, result_distance_rejects} : {18'b0, result_normal_rejects};
     end else if (access_addr[0]) begin
       result_value = {{24{result_padded[result_index][39]}}, result_padded[result_index][39:32]};
     end else begin
@@ -536,7 +547,7 @@
     case (access_addr[7:6])
       2'b00:   read_group_next = 2'd1;
       2'b01:   read_group_next = 2'd2;
-      2'b10:   read_group_next = (access_addr[5:0] <= 6'h39) ? 2'd3 : 2'd0;
+      2'b10:   read_group_next = (access_addr[5:0] <= 6'h3B) ? 2'd3 : 2'd0;
       default: read_group_next = 2'd0;
     endcase
   end
diff -ru a/rtl/saluzzo_icp.sv b/rtl/saluzzo_icp.sv
--- a/rtl/saluzzo_icp.sv	2026-12-23 15:12:51.409437575 +0000
+++ b/rtl/saluzzo_icp.sv	2026-12-23 15:12:51.669976211 +0000
@@ -80,6 +80,8 @@
   logic          acc_copy;
   logic [1119:0] acc_result;
   logic [13:0]   acc_inliers;
+  logic [13:0]   acc_normal_rejects;
+  logic [13:0]   acc_distance_rejects;
 
   reg_port u_reg_port (
     .cfg_clk           (cfg_clk),
@@ -135,7 +137,9 @@
     .spacing_pulse     (spacing_pulse),
     .acc_copy          (acc_copy),
     .acc_result        (acc_result),
-    .acc_inliers       (acc_inliers)
+    .acc_inliers       (acc_inliers),
+    .acc_normal_rejects   (acc_normal_rejects),
+    .acc_distance_rejects (acc_distance_rejects)
   );
 
   // RENDER
@@ -428,12 +432,17 @@
     .a15_valid    (a15_valid),
     .a15_last     (a15_last),
     .a15_inlier   (a15_inlier),
+    .a15_hit      (a15_hit),
+    .a15_normal_pass   (a15_normal_pass),
+    .a15_distance_pass (a15_distance_pass),
     .a15_residual (a15_residual),
     .a15_weight   (a15_weight),
     .a15_jacobian (a15_jacobian),
     .acc_copy     (acc_copy),
     .acc_result   (acc_result),
-    .acc_inliers  (acc_inliers)
+    .acc_inliers  (acc_inliers),
+    .acc_normal_rejects   (acc_normal_rejects),
+    .acc_distance_rejects (acc_distance_rejects)
   );
 
 endmodule
