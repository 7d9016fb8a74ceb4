// Weighted normal-equation accumulators, with multiplier lanes shared over ASSOC_INTERVAL cycles.
module accumulate #(
  parameter int ASSOC_INTERVAL = 2
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          dft_scan_en,

  input  logic          a15_valid,
  input  logic          a15_last,
  input  logic          a15_inlier,
  input  logic          a15_hit,
  input  logic          a15_normal_pass,
  input  logic          a15_distance_pass,
  input  logic [15:0]   a15_residual,
  input  logic [7:0]    a15_weight,
  input  logic [71:0]   a15_jacobian,

  output logic          acc_copy,
  output logic [1119:0] acc_result,
  output logic [13:0]   acc_inliers,
  output logic [13:0]   acc_normal_rejects,
  output logic [13:0]   acc_distance_rejects,
  output logic          acc_saturated
);

  localparam int Terms = 28;
  localparam int Lanes = (Terms + ASSOC_INTERVAL - 1) / ASSOC_INTERVAL;
  localparam int StepBits = (ASSOC_INTERVAL > 1) ? $clog2(ASSOC_INTERVAL) : 1;

  // TERM TABLE

  // Operand A of a term is w J_i (0..5) or w r (6); operand B is J_j (0..5)
  // or r (6).
  function automatic int term_a(input int term);
    int count;
    count = 0;
    term_a = 6;
    for (int i = 0; i < 6; i++) begin
      for (int j = i; j < 6; j++) begin
        if (count == term) begin
          term_a = i;
        end
        count++;
      end
    end
    if (term >= 21 && term < 27) begin
      term_a = term - 21;
    end
  endfunction

  function automatic int term_b(input int term);
    int count;
    count = 0;
    term_b = 6;
    for (int i = 0; i < 6; i++) begin
      for (int j = i; j < 6; j++) begin
        if (count == term) begin
          term_b = j;
        end
        count++;
      end
    end
  endfunction

  function automatic int lane_terms(input int lane);
    lane_terms = Terms - lane * ASSOC_INTERVAL;
    if (lane_terms > ASSOC_INTERVAL) begin
      lane_terms = ASSOC_INTERVAL;
    end
  endfunction

  // OPERAND CAPTURE

  // One weight copy per scaling multiplier to keep the loads of each bit low.
  logic       acc_operand_valid;
  logic       acc_operand_clk;
  logic [7:0] acc_operand_weight [7];
  logic signed [11:0] acc_operand_jacobian [6];
  logic signed [15:0] acc_operand_residual;

  clock_gate u_gate_operand (.clk(clk), .enable(a15_valid & a15_inlier), .test_enable(dft_scan_en), .gated_clk(acc_operand_clk));

  always_ff @(posedge acc_operand_clk) begin
    for (int k = 0; k < 7; k++) begin
      acc_operand_weight[k] <= a15_weight;
    end
    for (int i = 0; i < 6; i++) begin
      acc_operand_jacobian[i] <= a15_jacobian[12*i +: 12];
    end
    acc_operand_residual <= a15_residual;
  end

  // WEIGHT SCALING

  logic acc_scaled_valid;
  logic acc_scaled_clk;
  logic signed [23:0] acc_scaled_a [7];   // w J_0 .. w J_5, w r
  logic signed [15:0] acc_scaled_b [7];   // J_0 .. J_5, r

  clock_gate u_gate_scaled (.clk(clk), .enable(acc_operand_valid), .test_enable(dft_scan_en), .gated_clk(acc_scaled_clk));

  always_ff @(posedge acc_scaled_clk) begin
    for (int i = 0; i < 6; i++) begin
      acc_scaled_a[i] <= 24'(acc_operand_jacobian[i]) * 24'($signed({1'b0, acc_operand_weight[i]}));
      acc_scaled_b[i] <= 16'(acc_operand_jacobian[i]);
    end
    acc_scaled_a[6] <= 24'(acc_operand_residual) * 24'($signed({1'b0, acc_operand_weight[6]}));
    acc_scaled_b[6] <= acc_operand_residual;
  end

  // CONTROL

  // The copy pulse follows the tile's last pixel by the lane latency, which
  // ends with the update of its last step.
  localparam int CopyDelay = ASSOC_INTERVAL + 5;

  logic [CopyDelay-1:0] acc_final_delay;
  logic [Lanes-1:0]     acc_lane_clear;
  logic                 acc_inlier_clear;
  logic                 acc_inlier_clk;
  logic [13:0]          acc_inlier_count;
  logic                 acc_normal_reject;
  logic                 acc_distance_reject;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_operand_valid <= 1'b0;
      acc_scaled_valid <= 1'b0;
      acc_final_delay <= '0;
      acc_copy <= 1'b0;
      acc_lane_clear <= '0;
      acc_inlier_clear <= 1'b0;
      acc_normal_reject <= 1'b0;
      acc_distance_reject <= 1'b0;
    end else begin
      acc_operand_valid <= a15_valid & a15_inlier;
      acc_scaled_valid <= acc_operand_valid;
      acc_final_delay <= {acc_final_delay[CopyDelay-2:0], a15_valid & a15_last};
      acc_copy <= acc_final_delay[CopyDelay-2];
      acc_lane_clear <= {Lanes{acc_final_delay[CopyDelay-2]}};
      acc_inlier_clear <= acc_final_delay[CopyDelay-2];
      acc_normal_reject <= a15_valid & a15_hit & ~a15_normal_pass;
      acc_distance_reject <= a15_valid & a15_hit & ~a15_distance_pass;
    end
  end

  // INLIER COUNT

  clock_gate u_gate_inliers (.clk(clk), .enable(acc_operand_valid | acc_inlier_clear | rst), .test_enable(dft_scan_en), .gated_clk(acc_inlier_clk));

  always_ff @(posedge acc_inlier_clk) begin
    if (rst || acc_inlier_clear) begin
      acc_inlier_count <= '0;
    end else begin
      acc_inlier_count <= acc_inlier_count + 14'd1;
    end
  end

  assign acc_inliers = acc_inlier_count;

  // GATE REJECT COUNTS

  // Counted, copied and cleared with the inlier count. A hit that fails both
  // tests counts in both.
  logic        acc_normal_clk;
  logic        acc_distance_clk;
  logic [13:0] acc_normal_count;
  logic [13:0] acc_distance_count;

  clock_gate u_gate_normal_rejects (.clk(clk), .enable(acc_normal_reject | acc_inlier_clear | rst), .test_enable(dft_scan_en), .gated_clk(acc_normal_clk));
  clock_gate u_gate_distance_rejects (.clk(clk), .enable(acc_distance_reject | acc_inlier_clear | rst), .test_enable(dft_scan_en), .gated_clk(acc_distance_clk));

  always_ff @(posedge acc_normal_clk) begin
    if (rst || acc_inlier_clear) begin
      acc_normal_count <= '0;
    end else begin
      acc_normal_count <= acc_normal_count + 14'd1;
    end
  end

  always_ff @(posedge acc_distance_clk) begin
    if (rst || acc_inlier_clear) begin
      acc_distance_count <= '0;
    end else begin
      acc_distance_count <= acc_distance_count + 14'd1;
    end
  end

  assign acc_normal_rejects = acc_normal_count;
  assign acc_distance_rejects = acc_distance_count;

  // MULTIPLIER LANES

  for (genvar lane = 0; lane < Lanes; lane++) begin : g_lane
    localparam int Count = lane_terms(lane);
    localparam int Base = lane * ASSOC_INTERVAL;
    localparam int WidthA = (Base + Count > 27) ? 24 : 20;
    localparam int WidthB = (Base + Count > 21) ? 16 : 12;
    localparam int LowB = WidthB / 2;

    // Step sequence
    logic                acc_lane_active;
    logic [StepBits-1:0] acc_lane_step;
    logic                issue;
    logic [StepBits-1:0] select;

    always_comb begin
      issue = acc_scaled_valid | acc_lane_active;
      select = acc_scaled_valid ? '0 : acc_lane_step;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        acc_lane_active <= 1'b0;
        acc_lane_step <= '0;
      end else if (acc_scaled_valid) begin
        acc_lane_active <= Count > 1;
        acc_lane_step <= StepBits'(1);
      end else if (acc_lane_active) begin
        acc_lane_active <= acc_lane_step != StepBits'(Count - 1);
        acc_lane_step <= acc_lane_step + StepBits'(1);
      end
    end

    // Operand select
    logic signed [WidthA-1:0] operand_a;
    logic signed [WidthB-1:0] operand_b;

    always_comb begin
      operand_a = WidthA'(acc_scaled_a[term_a(Base)]);
      operand_b = WidthB'(acc_scaled_b[term_b(Base)]);
      for (int k = 1; k < Count; k++) begin
        if (select == StepBits'(k)) begin
          operand_a = WidthA'(acc_scaled_a[term_a(Base + k)]);
          operand_b = WidthB'(acc_scaled_b[term_b(Base + k)]);
        end
      end
    end

    logic acc_lane_valid;
    logic acc_lane_partial_valid;
    logic acc_lane_term_valid;
    logic acc_lane_operand_clk;
    logic acc_lane_partial_clk;
    logic acc_lane_term_clk;
    logic acc_lane_ring_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        acc_lane_valid <= 1'b0;
        acc_lane_partial_valid <= 1'b0;
        acc_lane_term_valid <= 1'b0;
      end else begin
        acc_lane_valid <= issue;
        acc_lane_partial_valid <= acc_lane_valid;
        acc_lane_term_valid <= acc_lane_partial_valid;
      end
    end

    clock_gate u_gate_operand (.clk(clk), .enable(issue), .test_enable(dft_scan_en), .gated_clk(acc_lane_operand_clk));
    clock_gate u_gate_partial (.clk(clk), .enable(acc_lane_valid), .test_enable(dft_scan_en), .gated_clk(acc_lane_partial_clk));
    clock_gate u_gate_term (.clk(clk), .enable(acc_lane_partial_valid), .test_enable(dft_scan_en), .gated_clk(acc_lane_term_clk));
    clock_gate u_gate_ring (.clk(clk), .enable(acc_lane_term_valid | acc_lane_clear[lane] | rst), .test_enable(dft_scan_en), .gated_clk(acc_lane_ring_clk));

    // Product in two halves of operand B
    logic signed [WidthA-1:0] acc_lane_a;
    logic signed [WidthB-1:0] acc_lane_b;
    logic signed [WidthA+LowB:0] acc_lane_partial_low;
    logic signed [WidthA+WidthB-LowB-1:0] acc_lane_partial_high;
    logic signed [39:0] acc_lane_term;

    always_ff @(posedge acc_lane_operand_clk) begin
      acc_lane_a <= operand_a;
      acc_lane_b <= operand_b;
    end

    always_ff @(posedge acc_lane_partial_clk) begin
      acc_lane_partial_low <= (WidthA+LowB+1)'(acc_lane_a) * (WidthA+LowB+1)'($signed({1'b0, acc_lane_b[LowB-1:0]}));
      acc_lane_partial_high <= (WidthA+WidthB-LowB)'(acc_lane_a) * (WidthA+WidthB-LowB)'($signed(acc_lane_b[WidthB-1:LowB]));
    end

    logic signed [40:0] product;

    always_comb begin
      product = (41'(acc_lane_partial_high) <<< LowB) + 41'(acc_lane_partial_low);
    end

    always_ff @(posedge acc_lane_term_clk) begin
      acc_lane_term <= 40'(product >>> 7);
    end

    // Saturating update, rotating the lane's accumulators by one each step so
    // that the head always holds the term in flight. After a pixel's Count
    // steps the ring is back in term order.
    logic signed [39:0] acc_ring [Count];
    logic signed [40:0] sum;
    logic signed [39:0] saturated;

    always_comb begin
      sum = 41'(acc_ring[0]) + 41'(acc_lane_term);
      if (sum > 41'sh0_7F_FFFF_FFFF) begin
        saturated = 40'sh7F_FFFF_FFFF;
      end else if (sum < -41'sh0_80_0000_0000) begin
        saturated = -40'sh80_0000_0000;
      end else begin
        saturated = 40'(sum);
      end
    end

    always_ff @(posedge acc_lane_ring_clk) begin
      if (rst || acc_lane_clear[lane]) begin
        for (int k = 0; k < Count; k++) begin
          acc_ring[k] <= '0;
        end
      end else begin
        for (int k = 0; k < Count - 1; k++) begin
          acc_ring[k] <= acc_ring[k+1];
        end
        acc_ring[Count-1] <= saturated;
      end
    end

    // Saturation flag of e, the last lane's last term. Within a tile no other term of that lane
    // can reach the upper bound, so the lane's upper clamp is the clamp of e.
    if (lane == Lanes - 1) begin : g_flag
      logic acc_lane_saturated;
      logic acc_result_saturated;

      always_ff @(posedge clk) begin
        if (rst || acc_lane_clear[lane]) begin
          acc_lane_saturated <= 1'b0;
        end else if (acc_lane_term_valid && sum > 41'sh0_7F_FFFF_FFFF) begin
          acc_lane_saturated <= 1'b1;
        end
      end

      // The lane's clear repeats the copy pulse, so this loads with the result registers
      always_ff @(posedge clk) begin
        if (rst) begin
          acc_result_saturated <= 1'b0;
        end else if (acc_lane_clear[lane]) begin
          acc_result_saturated <= acc_lane_saturated;
        end
      end

      assign acc_saturated = acc_result_saturated;
    end

    for (genvar k = 0; k < Count; k++) begin : g_result
      assign acc_result[40*(Base+k) +: 40] = acc_ring[k];
    end
  end

endmodule
