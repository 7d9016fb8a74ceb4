// Pair record assembly and the east output register.
module pair_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        dft_scan_en,

  input  logic        a15_valid,
  input  logic        a15_skipped,
  input  logic        a15_framing,
  input  logic        a15_hit,
  input  logic [12:0] a15_index,
  input  logic [9:0]  a15_surfel_id,
  input  logic [7:0]  a15_tile,
  input  logic        a15_normal_pass,
  input  logic        a15_distance_pass,
  input  logic        a15_inlier,
  input  logic [15:0] a15_residual,
  input  logic [7:0]  a15_weight,

  output logic        pair_valid,
  output logic [63:0] pair_data
);

  logic        a16_pair_valid;
  logic [63:0] a16_pair_data;
  logic        a16_clk;

  // RECORD FIELDS

  logic        associated;
  logic        hit;
  logic [63:0] record;

  always_comb begin
    associated = ~a15_skipped;
    hit = a15_hit & associated;
    record = '0;
    record[12:0] = a15_index & {13{associated}};
    record[13] = a15_skipped;
    record[14] = a15_framing;
    record[25:16] = a15_surfel_id & {10{hit}};
    record[26] = hit;
    record[27] = a15_normal_pass & hit;
    record[28] = a15_distance_pass & hit;
    record[29] = a15_inlier & hit;
    record[47:32] = a15_residual & {16{hit}};
    record[55:48] = a15_weight & {8{hit}};
    record[63:56] = a15_tile;
  end

  // OUTPUT REGISTER

  clock_gate u_gate_a16 (.clk(clk), .enable(a15_valid | rst), .test_enable(dft_scan_en), .gated_clk(a16_clk));

  always_ff @(posedge clk) begin
    if (rst) begin
      a16_pair_valid <= 1'b0;
    end else begin
      a16_pair_valid <= a15_valid;
    end
  end

  always_ff @(posedge a16_clk) begin
    if (rst) begin
      a16_pair_data <= '0;
    end else begin
      a16_pair_data <= record;
    end
  end

  assign pair_valid = a16_pair_valid;
  assign pair_data = a16_pair_data;

endmodule
