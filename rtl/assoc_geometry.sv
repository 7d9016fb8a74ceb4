// Pixel against surfel geometry: difference, gates and residual.
module assoc_geometry (
  input  logic        clk,
  input  logic        rst,
  input  logic        dft_scan_en,

  input  logic        a3_valid,
  input  logic        a3_skipped,
  input  logic        a3_framing,
  input  logic        a3_hit,
  input  logic        a3_last,
  input  logic [12:0] a3_index,
  input  logic [9:0]  a3_surfel_id,
  input  logic [7:0]  a3_tile,
  input  logic [47:0] a3_vertex,
  input  logic [35:0] a3_normal,
  input  logic [83:0] a3_surfel,

  input  logic [11:0] cfg_normal_cos,
  input  logic [31:0] cfg_dist_sq,

  output logic        a7_valid,
  output logic        a7_skipped,
  output logic        a7_framing,
  output logic        a7_hit,
  output logic        a7_last,
  output logic [12:0] a7_index,
  output logic [9:0]  a7_surfel_id,
  output logic [7:0]  a7_tile,
  output logic        a7_normal_pass,
  output logic        a7_distance_pass,
  output logic [15:0] a7_residual,     // signed, LSB 1/256 m
  output logic [15:0] a7_magnitude,    // |residual|, up to 32768
  output logic [47:0] a7_vertex,       // p, for the cross product
  output logic [35:0] a7_surfel_normal // J_3..J_5
);

  // INPUT FIELDS

  logic signed [15:0] vertex [3];
  logic signed [15:0] surfel_position [3];
  logic signed [11:0] pixel_normal [3];
  logic signed [11:0] surfel_normal [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      vertex[i] = a3_vertex[16*i +: 16];
      surfel_position[i] = a3_surfel[16*i +: 16];
      pixel_normal[i] = a3_normal[12*i +: 12];
      surfel_normal[i] = a3_surfel[48 + 12*i +: 12];
    end
  end

  // CLOCK GATES

  logic a4_flag_clk;
  logic a4_data_clk;
  logic a5_flag_clk;
  logic a5_data_clk;
  logic a6_flag_clk;
  logic a6_data_clk;
  logic a7_flag_clk;
  logic a7_data_clk;

  logic a4_valid;
  logic a5_valid;
  logic a6_valid;
  logic a4_hit;
  logic a5_hit;
  logic a6_hit;

  clock_gate u_gate_a4_flag (.clk(clk), .enable(a3_valid), .test_enable(dft_scan_en), .gated_clk(a4_flag_clk));
  clock_gate u_gate_a4_data (.clk(clk), .enable(a3_valid & a3_hit & ~a3_skipped), .test_enable(dft_scan_en), .gated_clk(a4_data_clk));
  clock_gate u_gate_a5_flag (.clk(clk), .enable(a4_valid), .test_enable(dft_scan_en), .gated_clk(a5_flag_clk));
  clock_gate u_gate_a5_data (.clk(clk), .enable(a4_valid & a4_hit), .test_enable(dft_scan_en), .gated_clk(a5_data_clk));
  clock_gate u_gate_a6_flag (.clk(clk), .enable(a5_valid), .test_enable(dft_scan_en), .gated_clk(a6_flag_clk));
  clock_gate u_gate_a6_data (.clk(clk), .enable(a5_valid & a5_hit), .test_enable(dft_scan_en), .gated_clk(a6_data_clk));
  clock_gate u_gate_a7_flag (.clk(clk), .enable(a6_valid), .test_enable(dft_scan_en), .gated_clk(a7_flag_clk));
  clock_gate u_gate_a7_data (.clk(clk), .enable(a6_valid & a6_hit), .test_enable(dft_scan_en), .gated_clk(a7_data_clk));

  // VALID CHAIN

  always_ff @(posedge clk) begin
    if (rst) begin
      a4_valid <= 1'b0;
      a5_valid <= 1'b0;
      a6_valid <= 1'b0;
      a7_valid <= 1'b0;
    end else begin
      a4_valid <= a3_valid;
      a5_valid <= a4_valid;
      a6_valid <= a5_valid;
      a7_valid <= a6_valid;
    end
  end

  // PIXEL FIELDS

  logic        a4_skipped;
  logic        a4_framing;
  logic        a4_last;
  logic [12:0] a4_index;
  logic [9:0]  a4_surfel_id;
  logic [7:0]  a4_tile;
  logic        a5_skipped;
  logic        a5_framing;
  logic        a5_last;
  logic [12:0] a5_index;
  logic [9:0]  a5_surfel_id;
  logic [7:0]  a5_tile;
  logic        a6_skipped;
  logic        a6_framing;
  logic        a6_last;
  logic [12:0] a6_index;
  logic [9:0]  a6_surfel_id;
  logic [7:0]  a6_tile;

  always_ff @(posedge a4_flag_clk) begin
    a4_skipped <= a3_skipped;
    a4_framing <= a3_framing;
    a4_hit <= a3_hit & ~a3_skipped;
    a4_last <= a3_last;
    a4_index <= a3_index;
    a4_surfel_id <= a3_surfel_id;
    a4_tile <= a3_tile;
  end

  always_ff @(posedge a5_flag_clk) begin
    a5_skipped <= a4_skipped;
    a5_framing <= a4_framing;
    a5_hit <= a4_hit;
    a5_last <= a4_last;
    a5_index <= a4_index;
    a5_surfel_id <= a4_surfel_id;
    a5_tile <= a4_tile;
  end

  always_ff @(posedge a6_flag_clk) begin
    a6_skipped <= a5_skipped;
    a6_framing <= a5_framing;
    a6_hit <= a5_hit;
    a6_last <= a5_last;
    a6_index <= a5_index;
    a6_surfel_id <= a5_surfel_id;
    a6_tile <= a5_tile;
  end

  always_ff @(posedge a7_flag_clk) begin
    a7_skipped <= a6_skipped;
    a7_framing <= a6_framing;
    a7_hit <= a6_hit;
    a7_last <= a6_last;
    a7_index <= a6_index;
    a7_surfel_id <= a6_surfel_id;
    a7_tile <= a6_tile;
  end

  // A4 DIFFERENCE AND FIRST PRODUCTS

  logic signed [16:0] a4_difference [3];
  logic signed [18:0] a4_normal_low [3];    // n_p x nq[5:0]
  logic signed [17:0] a4_normal_high [3];   // n_p x nq[11:6]
  logic signed [11:0] a4_surfel_normal [3];
  logic signed [15:0] a4_vertex [3];

  always_ff @(posedge a4_data_clk) begin
    for (int i = 0; i < 3; i++) begin
      a4_difference[i] <= 17'(vertex[i]) - 17'(surfel_position[i]);
      a4_normal_low[i] <= 19'(pixel_normal[i]) * $signed({13'd0, surfel_normal[i][5:0]});
      a4_normal_high[i] <= 18'(pixel_normal[i]) * 18'($signed(surfel_normal[i][11:6]));
      a4_surfel_normal[i] <= surfel_normal[i];
      a4_vertex[i] <= vertex[i];
    end
  end

  // A5 PARTIAL PRODUCTS AND NORMAL GATE

  logic signed [25:0] normal_dot;
  logic signed [25:0] normal_limit;

  always_comb begin
    normal_dot = '0;
    for (int i = 0; i < 3; i++) begin
      normal_dot = normal_dot + (26'(a4_normal_high[i]) <<< 6) + 26'(a4_normal_low[i]);
    end
    normal_limit = 26'($signed(cfg_normal_cos)) <<< 11;
  end

  logic               a5_normal_pass;
  logic signed [23:0] a5_residual_low [3];    // d x nq[5:0]
  logic signed [22:0] a5_residual_high [3];   // d x nq[11:6]
  logic signed [25:0] a5_distance_low [3];    // d x d[7:0]
  logic signed [25:0] a5_distance_high [3];   // d x d[16:8]
  logic signed [11:0] a5_surfel_normal [3];
  logic signed [15:0] a5_vertex [3];

  always_ff @(posedge a5_data_clk) begin
    a5_normal_pass <= normal_dot >= normal_limit;
    for (int i = 0; i < 3; i++) begin
      a5_residual_low[i] <= 24'(a4_difference[i]) * $signed({18'd0, a4_surfel_normal[i][5:0]});
      a5_residual_high[i] <= 23'(a4_difference[i]) * 23'($signed(a4_surfel_normal[i][11:6]));
      a5_distance_low[i] <= 26'(a4_difference[i]) * $signed({18'd0, a4_difference[i][7:0]});
      a5_distance_high[i] <= 26'(a4_difference[i]) * 26'($signed(a4_difference[i][16:8]));
      a5_surfel_normal[i] <= a4_surfel_normal[i];
      a5_vertex[i] <= a4_vertex[i];
    end
  end

  // A6 SUMS

  logic signed [31:0] residual_sum;
  logic        [35:0] distance_sum;

  always_comb begin
    residual_sum = '0;
    distance_sum = '0;
    for (int i = 0; i < 3; i++) begin
      residual_sum = residual_sum + (32'(a5_residual_high[i]) <<< 6) + 32'(a5_residual_low[i]);
      distance_sum = distance_sum + 36'((36'(a5_distance_high[i]) <<< 8) + 36'(a5_distance_low[i]));
    end
  end

  logic signed [31:0] a6_residual_sum;
  logic        [33:0] a6_distance_sum;
  logic               a6_normal_pass;
  logic signed [11:0] a6_surfel_normal [3];
  logic signed [15:0] a6_vertex [3];

  always_ff @(posedge a6_data_clk) begin
    a6_residual_sum <= residual_sum;
    a6_distance_sum <= distance_sum[33:0];
    a6_normal_pass <= a5_normal_pass;
    for (int i = 0; i < 3; i++) begin
      a6_surfel_normal[i] <= a5_surfel_normal[i];
      a6_vertex[i] <= a5_vertex[i];
    end
  end

  // A7 RESIDUAL SATURATION AND DISTANCE GATE

  logic signed [20:0] residual_shifted;
  logic signed [15:0] residual;
  logic        [15:0] magnitude;

  always_comb begin
    residual_shifted = 21'(a6_residual_sum >>> 11);
    if (residual_shifted > 21'sd32767) begin
      residual = 16'sd32767;
    end else if (residual_shifted < -21'sd32768) begin
      residual = -16'sd32768;
    end else begin
      residual = 16'(residual_shifted);
    end
    magnitude = residual[15] ? 16'(-residual) : residual;
  end

  always_ff @(posedge a7_data_clk) begin
    a7_normal_pass <= a6_normal_pass;
    a7_distance_pass <= a6_distance_sum <= {2'b00, cfg_dist_sq};
    a7_residual <= residual;
    a7_magnitude <= magnitude;
    for (int i = 0; i < 3; i++) begin
      a7_vertex[16*i +: 16] <= a6_vertex[i];
      a7_surfel_normal[12*i +: 12] <= a6_surfel_normal[i];
    end
  end

endmodule
