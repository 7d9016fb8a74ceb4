// Huber weight by restoring division, and the Jacobian row of the pixel.
module assoc_weight (
  input  logic        clk,
  input  logic        rst,
  input  logic        dft_scan_en,

  input  logic        a7_valid,
  input  logic        a7_skipped,
  input  logic        a7_framing,
  input  logic        a7_hit,
  input  logic        a7_last,
  input  logic [12:0] a7_index,
  input  logic [9:0]  a7_surfel_id,
  input  logic [7:0]  a7_tile,
  input  logic        a7_normal_pass,
  input  logic        a7_distance_pass,
  input  logic [15:0] a7_residual,
  input  logic [15:0] a7_magnitude,
  input  logic [47:0] a7_vertex,
  input  logic [35:0] a7_surfel_normal,

  input  logic [15:0] cfg_huber_k,

  output logic        a12_valid,
  output logic        a12_skipped,
  output logic        a12_framing,
  output logic        a12_hit,
  output logic        a12_last,
  output logic [12:0] a12_index,
  output logic [9:0]  a12_surfel_id,
  output logic [7:0]  a12_tile,
  output logic        a12_normal_pass,
  output logic        a12_distance_pass,
  output logic        a12_inlier,
  output logic [15:0] a12_residual,
  output logic [7:0]  a12_weight,      // unsigned Q1.7
  output logic [71:0] a12_jacobian     // J_0..J_5, 12 bits each
);

  // One quotient bit of floor(128 k / |r|). The remainder stays below the
  // divisor, so 16 bits hold it whenever k < |r|; otherwise the quotient is
  // not used.
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [16:0] doubled;
    doubled = {remainder, 1'b0};
    if (doubled >= {1'b0, divisor}) begin
      divide_step = {1'b1, 16'(doubled - {1'b0, divisor})};
    end else begin
      divide_step = {1'b0, doubled[15:0]};
    end
  endfunction

  // CLOCK GATES

  logic a8_valid;
  logic a9_valid;
  logic a10_valid;
  logic a11_valid;
  logic a8_hit;
  logic a9_hit;
  logic a10_hit;
  logic a11_hit;

  logic a8_flag_clk;
  logic a8_data_clk;
  logic a9_flag_clk;
  logic a9_data_clk;
  logic a10_flag_clk;
  logic a10_data_clk;
  logic a11_flag_clk;
  logic a11_data_clk;
  logic a12_flag_clk;
  logic a12_data_clk;

  clock_gate u_gate_a8_flag (.clk(clk), .enable(a7_valid), .test_enable(dft_scan_en), .gated_clk(a8_flag_clk));
  clock_gate u_gate_a8_data (.clk(clk), .enable(a7_valid & a7_hit), .test_enable(dft_scan_en), .gated_clk(a8_data_clk));
  clock_gate u_gate_a9_flag (.clk(clk), .enable(a8_valid), .test_enable(dft_scan_en), .gated_clk(a9_flag_clk));
  clock_gate u_gate_a9_data (.clk(clk), .enable(a8_valid & a8_hit), .test_enable(dft_scan_en), .gated_clk(a9_data_clk));
  clock_gate u_gate_a10_flag (.clk(clk), .enable(a9_valid), .test_enable(dft_scan_en), .gated_clk(a10_flag_clk));
  clock_gate u_gate_a10_data (.clk(clk), .enable(a9_valid & a9_hit), .test_enable(dft_scan_en), .gated_clk(a10_data_clk));
  clock_gate u_gate_a11_flag (.clk(clk), .enable(a10_valid), .test_enable(dft_scan_en), .gated_clk(a11_flag_clk));
  clock_gate u_gate_a11_data (.clk(clk), .enable(a10_valid & a10_hit), .test_enable(dft_scan_en), .gated_clk(a11_data_clk));
  clock_gate u_gate_a12_flag (.clk(clk), .enable(a11_valid), .test_enable(dft_scan_en), .gated_clk(a12_flag_clk));
  clock_gate u_gate_a12_data (.clk(clk), .enable(a11_valid & a11_hit), .test_enable(dft_scan_en), .gated_clk(a12_data_clk));

  // VALID CHAIN

  always_ff @(posedge clk) begin
    if (rst) begin
      a8_valid <= 1'b0;
      a9_valid <= 1'b0;
      a10_valid <= 1'b0;
      a11_valid <= 1'b0;
      a12_valid <= 1'b0;
    end else begin
      a8_valid <= a7_valid;
      a9_valid <= a8_valid;
      a10_valid <= a9_valid;
      a11_valid <= a10_valid;
      a12_valid <= a11_valid;
    end
  end

  // PIXEL FIELDS

  logic        a8_skipped;
  logic        a8_framing;
  logic        a8_last;
  logic [12:0] a8_index;
  logic [9:0]  a8_surfel_id;
  logic [7:0]  a8_tile;
  logic        a9_skipped;
  logic        a9_framing;
  logic        a9_last;
  logic [12:0] a9_index;
  logic [9:0]  a9_surfel_id;
  logic [7:0]  a9_tile;
  logic        a10_skipped;
  logic        a10_framing;
  logic        a10_last;
  logic [12:0] a10_index;
  logic [9:0]  a10_surfel_id;
  logic [7:0]  a10_tile;
  logic        a11_skipped;
  logic        a11_framing;
  logic        a11_last;
  logic [12:0] a11_index;
  logic [9:0]  a11_surfel_id;
  logic [7:0]  a11_tile;

  always_ff @(posedge a8_flag_clk) begin
    a8_skipped <= a7_skipped;
    a8_framing <= a7_framing;
    a8_hit <= a7_hit;
    a8_last <= a7_last;
    a8_index <= a7_index;
    a8_surfel_id <= a7_surfel_id;
    a8_tile <= a7_tile;
  end

  always_ff @(posedge a9_flag_clk) begin
    a9_skipped <= a8_skipped;
    a9_framing <= a8_framing;
    a9_hit <= a8_hit;
    a9_last <= a8_last;
    a9_index <= a8_index;
    a9_surfel_id <= a8_surfel_id;
    a9_tile <= a8_tile;
  end

  always_ff @(posedge a10_flag_clk) begin
    a10_skipped <= a9_skipped;
    a10_framing <= a9_framing;
    a10_hit <= a9_hit;
    a10_last <= a9_last;
    a10_index <= a9_index;
    a10_surfel_id <= a9_surfel_id;
    a10_tile <= a9_tile;
  end

  always_ff @(posedge a11_flag_clk) begin
    a11_skipped <= a10_skipped;
    a11_framing <= a10_framing;
    a11_hit <= a10_hit;
    a11_last <= a10_last;
    a11_index <= a10_index;
    a11_surfel_id <= a10_surfel_id;
    a11_tile <= a10_tile;
  end

  always_ff @(posedge a12_flag_clk) begin
    a12_skipped <= a11_skipped;
    a12_framing <= a11_framing;
    a12_hit <= a11_hit;
    a12_last <= a11_last;
    a12_index <= a11_index;
    a12_surfel_id <= a11_surfel_id;
    a12_tile <= a11_tile;
  end

  // Cross product operand pairs: c_x = p_y nq_z - p_z nq_y and so on
  localparam int CrossVertex [6] = '{1, 2, 2, 0, 0, 1};
  localparam int CrossNormal [6] = '{2, 1, 0, 2, 1, 0};

  // A8 DIVIDER STEPS 1 AND 2

  logic        a8_small;
  logic        a8_normal_pass;
  logic        a8_distance_pass;
  logic [15:0] a8_residual;
  logic [15:0] a8_divisor;
  logic [15:0] a8_remainder;
  logic [1:0]  a8_quotient;
  logic [47:0] a8_vertex;
  logic [35:0] a8_surfel_normal;

  logic [16:0] a8_step1;
  logic [16:0] a8_step2;

  always_comb begin
    a8_step1 = divide_step(cfg_huber_k, a7_magnitude);
    a8_step2 = divide_step(a8_step1[15:0], a7_magnitude);
  end

  always_ff @(posedge a8_data_clk) begin
    a8_small <= {1'b0, a7_magnitude} <= {1'b0, cfg_huber_k};
    a8_normal_pass <= a7_normal_pass;
    a8_distance_pass <= a7_distance_pass;
    a8_residual <= a7_residual;
    a8_divisor <= a7_magnitude;
    a8_remainder <= a8_step2[15:0];
    a8_quotient <= {a8_step1[16], a8_step2[16]};
    a8_vertex <= a7_vertex;
    a8_surfel_normal <= a7_surfel_normal;
  end

  // A9 DIVIDER STEPS 3 AND 4

  logic        a9_small;
  logic        a9_inlier;
  logic        a9_normal_pass;
  logic        a9_distance_pass;
  logic [15:0] a9_residual;
  logic [15:0] a9_divisor;
  logic [15:0] a9_remainder;
  logic [3:0]  a9_quotient;
  logic [47:0] a9_vertex;
  logic [35:0] a9_surfel_normal;

  logic [16:0] a9_step3;
  logic [16:0] a9_step4;

  always_comb begin
    a9_step3 = divide_step(a8_remainder, a8_divisor);
    a9_step4 = divide_step(a9_step3[15:0], a8_divisor);
  end

  always_ff @(posedge a9_data_clk) begin
    a9_small <= a8_small;
    a9_inlier <= a8_normal_pass & a8_distance_pass;
    a9_normal_pass <= a8_normal_pass;
    a9_distance_pass <= a8_distance_pass;
    a9_residual <= a8_residual;
    a9_divisor <= a8_divisor;
    a9_remainder <= a9_step4[15:0];
    a9_quotient <= {a8_quotient, a9_step3[16], a9_step4[16]};
    a9_vertex <= a8_vertex;
    a9_surfel_normal <= a8_surfel_normal;
  end

  // A10 DIVIDER STEP 5, CROSS PRODUCT HALVES

  logic signed [15:0] vertex [3];
  logic signed [11:0] surfel_normal [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      vertex[i] = a9_vertex[16*i +: 16];
      surfel_normal[i] = a9_surfel_normal[12*i +: 12];
    end
  end

  logic        a10_small;
  logic        a10_inlier;
  logic        a10_normal_pass;
  logic        a10_distance_pass;
  logic [15:0] a10_residual;
  logic [15:0] a10_divisor;
  logic [15:0] a10_remainder;
  logic [4:0]  a10_quotient;
  logic signed [22:0] a10_cross_low [6];    // p x nq[5:0]
  logic signed [21:0] a10_cross_high [6];   // p x nq[11:6]
  logic [35:0] a10_surfel_normal;

  logic [16:0] a10_step5;

  always_comb begin
    a10_step5 = divide_step(a9_remainder, a9_divisor);
  end

  always_ff @(posedge a10_data_clk) begin
    a10_small <= a9_small;
    a10_inlier <= a9_inlier;
    a10_normal_pass <= a9_normal_pass;
    a10_distance_pass <= a9_distance_pass;
    a10_residual <= a9_residual;
    a10_divisor <= a9_divisor;
    a10_remainder <= a10_step5[15:0];
    a10_quotient <= {a9_quotient, a10_step5[16]};
    for (int k = 0; k < 6; k++) begin
      a10_cross_low[k] <= 23'(vertex[CrossVertex[k]]) * $signed({17'd0, surfel_normal[CrossNormal[k]][5:0]});
      a10_cross_high[k] <= 22'(vertex[CrossVertex[k]]) * 22'($signed(surfel_normal[CrossNormal[k]][11:6]));
    end
    a10_surfel_normal <= a9_surfel_normal;
  end

  // A11 CROSS PRODUCT ROUNDING

  logic signed [28:0] cross_product [6];
  logic signed [14:0] cross_rounded [3];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      cross_product[k] = (29'(a10_cross_high[k]) <<< 6) + 29'(a10_cross_low[k]);
    end
    for (int c = 0; c < 3; c++) begin
      cross_rounded[c] = 15'((cross_product[2*c] - cross_product[2*c+1] + 29'sd8192) >>> 14);
    end
  end

  logic        a11_small;
  logic        a11_inlier;
  logic        a11_normal_pass;
  logic        a11_distance_pass;
  logic [15:0] a11_residual;
  logic [15:0] a11_divisor;
  logic [15:0] a11_remainder;
  logic [4:0]  a11_quotient;
  logic signed [14:0] a11_cross_rounded [3];
  logic [35:0] a11_surfel_normal;

  always_ff @(posedge a11_data_clk) begin
    a11_small <= a10_small;
    a11_inlier <= a10_inlier;
    a11_normal_pass <= a10_normal_pass;
    a11_distance_pass <= a10_distance_pass;
    a11_residual <= a10_residual;
    a11_divisor <= a10_divisor;
    // The divider holds here for one stage, so that A12 takes two steps and
    // the stage delays stay even.
    a11_remainder <= a10_remainder;
    a11_quotient <= a10_quotient;
    for (int c = 0; c < 3; c++) begin
      a11_cross_rounded[c] <= cross_rounded[c];
    end
    a11_surfel_normal <= a10_surfel_normal;
  end

  // A12 DIVIDER STEPS 6 AND 7, WEIGHT SELECT, JACOBIAN SATURATION

  logic [16:0] a12_step6;
  logic        a12_step7;

  always_comb begin
    a12_step6 = divide_step(a11_remainder, a11_divisor);
    a12_step7 = {a12_step6[15:0], 1'b0} >= {1'b0, a11_divisor};
  end

  // Inlier and weight sit in the flag group, so a pixel without a hit never
  // sees a stale weight.
  always_ff @(posedge a12_flag_clk) begin
    a12_inlier <= a11_hit & a11_inlier;
    if (!(a11_hit & a11_inlier)) begin
      a12_weight <= 8'd0;
    end else if (a11_small) begin
      a12_weight <= 8'd128;
    end else begin
      a12_weight <= {1'b0, a11_quotient, a12_step6[16], a12_step7};
    end
  end

  always_ff @(posedge a12_data_clk) begin
    a12_normal_pass <= a11_normal_pass;
    a12_distance_pass <= a11_distance_pass;
    a12_residual <= a11_residual;
    for (int c = 0; c < 3; c++) begin
      if (a11_cross_rounded[c] > 15'sd2047) begin
        a12_jacobian[12*c +: 12] <= 12'h7FF;
      end else if (a11_cross_rounded[c] < -15'sd2048) begin
        a12_jacobian[12*c +: 12] <= 12'h800;
      end else begin
        a12_jacobian[12*c +: 12] <= 12'(a11_cross_rounded[c]);
      end
    end
    a12_jacobian[71:36] <= a11_surfel_normal;
  end

endmodule
