// Pair record assembly and the east output register.
module pair_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        dft_scan_en,

  input  logic        a12_valid,
  input  logic        a12_skipped,
  input  logic        a12_framing,
  input  logic        a12_hit,
  input  logic [12:0] a12_index,
  input  logic [9:0]  a12_surfel_id,
  input  logic [7:0]  a12_tile,
  input  logic        a12_normal_pass,
  input  logic        a12_distance_pass,
  input  logic        a12_inlier,
  input  logic [15:0] a12_residual,
  input  logic [7:0]  a12_weight,

  output logic        pair_valid,
  output logic [63:0] pair_data
);

  logic        a13_pair_valid;
  logic [63:0] a13_pair_data;
  logic        a13_clk;

  // RECORD FIELDS

  logic        associated;
  logic        hit;
  logic [63:0] record;

  always_comb begin
    associated = ~a12_skipped;
    hit = a12_hit & associated;
    record = '0;
    record[12:0] = a12_index & {13{associated}};
    record[13] = a12_skipped;
    record[14] = a12_framing;
    record[25:16] = a12_surfel_id & {10{hit}};
    record[26] = hit;
    record[27] = a12_normal_pass & hit;
    record[28] = a12_distance_pass & hit;
    record[29] = a12_inlier & hit;
    record[47:32] = a12_residual & {16{hit}};
    record[55:48] = a12_weight & {8{hit}};
    record[63:56] = a12_tile;
  end

  // OUTPUT REGISTER

  clock_gate u_gate_a13 (.clk(clk), .enable(a12_valid | rst), .test_enable(dft_scan_en), .gated_clk(a13_clk));

  always_ff @(posedge clk) begin
    if (rst) begin
      a13_pair_valid <= 1'b0;
    end else begin
      a13_pair_valid <= a12_valid;
    end
  end

  always_ff @(posedge a13_clk) begin
    if (rst) begin
      a13_pair_data <= '0;
    end else begin
      a13_pair_data <= record;
    end
  end

  assign pair_valid = a13_pair_valid;
  assign pair_data = a13_pair_data;

endmodule
