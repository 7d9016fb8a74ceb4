// Four-state reset check of the control outputs of saluzzo_icp.
`timescale 1ns/1ps

module reset_sim_tb;

  // CLOCKS
  // The configuration clock starts at a phase drawn from the seed, because the two clocks are
  // asynchronous and the release order of the two resets must not matter.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  realtime cfg_phase;

  always #0.5 clk = ~clk;

  initial begin
    cfg_phase = 0.1 * ($urandom % 40);
    #(cfg_phase);
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // DEVICE
  logic         rst_n;
  logic         cfg_rst_n;
  logic         surfel_valid;
  logic         surfel_ready;
  logic         surfel_last;
  logic [127:0] surfel_data;
  logic         pixel_valid;
  logic         pixel_first;
  logic [47:0]  pixel_vertex;
  logic [35:0]  pixel_normal;
  logic         map_ready;
  logic         pair_valid;
  logic [63:0]  pair_data;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         dft_scan_en;
  logic         dft_test_mode;
  logic [7:0]   dft_scan_in;
  logic [7:0]   dft_scan_out;

  saluzzo_icp dut (.*);

  // INPUTS
  // Valid and request lines are 0, and every field that they qualify is unknown.
  initial begin
    rst_n         = 1'b0;
    cfg_rst_n     = 1'b0;
    surfel_valid  = 1'b0;
    surfel_last   = 1'bx;
    surfel_data   = 'x;
    pixel_valid   = 1'b0;
    pixel_first   = 1'bx;
    pixel_vertex  = 'x;
    pixel_normal  = 'x;
    reg_req       = 1'b0;
    reg_write     = 1'bx;
    reg_addr      = 'x;
    reg_wdata     = 'x;
    dft_scan_en   = 1'b0;
    dft_test_mode = 1'b0;
    dft_scan_in   = 'x;
  end

  // RESET PULSES
  // Each pin is low for four cycles of its own clock, counted from time 0, the minimum for rst_n.
  // A plusarg can shorten a pulse, down to 0 for a pin that is never asserted.
  int core_reset_cycles = 4;
  int cfg_reset_cycles = 4;
  bit core_released = 1'b0;
  bit cfg_released = 1'b0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    if (core_reset_cycles == 0) rst_n = 1'b1;
    if (cfg_reset_cycles == 0) cfg_rst_n = 1'b1;
    $display("reset_sim: rst_n low for %0d clk cycles, cfg_rst_n low for %0d cfg_clk cycles, cfg_clk phase %0.1f ns",
             core_reset_cycles, cfg_reset_cycles, cfg_phase);
  end

  initial begin
    repeat (core_reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (cfg_reset_cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_released = 1'b1;
  end

  // CHECKS
  // Each output is sampled just before every rising edge of its clock once its pin is released.
  localparam int CORE_CYCLES = 3000;
  localparam int REPORT_LIMIT = 3;

  int core_checked = 0;
  int cfg_checked = 0;
  int unknown_count[string];
  int surfel_ready_rise = -1;

  task automatic check_known(input string name, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) unknown_count[name] = 0;
      if (unknown_count[name] < REPORT_LIMIT) $display("reset_sim: %s is %b in cycle %0d after release", name, value, cycle);
      unknown_count[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_released) begin
      check_known("surfel_ready", surfel_ready, core_checked);
      check_known("map_ready", map_ready, core_checked);
      check_known("pair_valid", pair_valid, core_checked);
      if (surfel_ready === 1'b1 && surfel_ready_rise < 0) surfel_ready_rise = core_checked;
      core_checked++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_released) begin
      check_known("reg_ack", reg_ack, cfg_checked);
      cfg_checked++;
    end
  end

  // RESULT
  initial begin
    int failures;
    wait (core_released && cfg_released);
    wait (core_checked == CORE_CYCLES);
    failures = 0;

    foreach (unknown_count[name]) begin
      $display("FAIL reset_sim %s unknown in %0d sampled cycles", name, unknown_count[name]);
      failures++;
    end
    if (surfel_ready_rise < 0) begin
      $display("FAIL reset_sim surfel_ready did not rise within %0d cycles of the core reset release", CORE_CYCLES);
      failures++;
    end else begin
      $display("reset_sim: surfel_ready rose %0d cycles after the core reset release", surfel_ready_rise);
    end
    if (map_ready !== 1'b0 || pair_valid !== 1'b0 || reg_ack !== 1'b0) begin
      $display("FAIL reset_sim idle outputs at the end: map_ready %b, pair_valid %b, reg_ack %b", map_ready, pair_valid, reg_ack);
      failures++;
    end

    $display("reset_sim: %0d clk cycles and %0d cfg_clk cycles sampled", core_checked, cfg_checked);
    if (failures == 0) begin
      $display("PASS reset_sim surfel_ready map_ready pair_valid reg_ack known after reset");
      $finish;
    end else begin
      $fatal(1, "FAIL reset_sim %0d failures", failures);
    end
  end

endmodule
