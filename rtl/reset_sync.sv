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
  assign rst = test_mode ? ~rst_n_in : stage2;

endmodule
