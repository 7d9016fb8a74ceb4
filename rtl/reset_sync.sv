// Reset synchronizer giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,   // asynchronous, active low
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  // Test mode bypass so scan controls the reset directly
  logic pin_reset;
  logic test_mode_n;

  assign pin_reset = ~rst_n_in;
  assign test_mode_n = ~test_mode;

  // The bypass is a kit AND-OR cell so that, with test mode held at 0, no gate joins the raw pin to rst
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst)
  );

endmodule
