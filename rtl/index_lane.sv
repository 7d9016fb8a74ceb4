// One index bank with its sweep, depth test and association ports.
module index_lane (
  input  logic        clk,
  input  logic        rst,                 // core reset, synchronous, active high
  input  logic        dft_scan_en,

  // SWEEP
  input  logic        sweep_active,
  input  logic [10:0] sweep_addr,

  // DEPTH TEST ISSUE, read in the cycle after the scheduler's choice
  input  logic        issue_valid,         // this lane's bit of the issue
  input  logic [10:0] issue_addr,
  input  logic [15:0] issue_key,
  input  logic [9:0]  issue_id,
  output logic        busy,                // compare and write cycle in progress

  // ASSOCIATION
  input  logic        assoc_read,          // A1 read, from the pixel's A0 registers
  input  logic [10:0] assoc_read_addr,
  input  logic        assoc_clear,         // clear to all zero in the cycle after the read
  input  logic [10:0] assoc_clear_addr,
  output logic [9:0]  entry_id,            // A2, valid in the cycle after a read
  output logic        entry_valid
);

  logic        test_valid;
  logic [10:0] test_addr;
  logic [15:0] test_key;
  logic [9:0]  test_id;
  logic        test_clk;
  logic        test_enable;
  logic        replace;
  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;
  logic [38:0] ram_rdata;

  // DEPTH TEST REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= issue_valid;
    end
  end

  assign test_enable = issue_valid;

  clock_gate u_test_gate (
    .clk         (clk),
    .enable      (test_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_addr <= issue_addr;
    test_key  <= issue_key;
    test_id   <= issue_id;
  end

  assign busy = test_valid;

  // DEPTH COMPARE
  // Read data to write enable in one cycle. Only we_in waits on the compare: a losing
  // test still holds ce_in high and turns into a read that nobody uses.
  assign replace = ~ram_rdata[12] | ({test_key, test_id} < {ram_rdata[28:13], ram_rdata[38:29]});

  // PORT SELECT
  // The sources are exclusive: the sweep, render and association phases never overlap,
  // and the scheduler never issues to a lane in its compare cycle.
  assign ram_ce = sweep_active | issue_valid | test_valid | assoc_read | assoc_clear;
  assign ram_we = sweep_active | (test_valid & replace) | assoc_clear;

  always_comb begin
    if (sweep_active) begin
      ram_addr = sweep_addr;
    end else if (issue_valid) begin
      ram_addr = issue_addr;
    end else if (test_valid) begin
      ram_addr = test_addr;
    end else if (assoc_clear) begin
      ram_addr = assoc_clear_addr;
    end else begin
      ram_addr = assoc_read_addr;
    end
  end

  assign ram_wdata = test_valid ? {test_id, test_key, 1'b1, 12'b0} : '0;

  index_bank u_bank (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign entry_id    = ram_rdata[38:29];
  assign entry_valid = ram_rdata[12];

  // At most one port source per cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ($countones({sweep_active, issue_valid, test_valid, assoc_read, assoc_clear}) <= 1);
    end
  end

endmodule
