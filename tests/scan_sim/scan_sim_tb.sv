// Shift test of every scan chain of the stitched saluzzo_icp netlist.
`timescale 1ns/1ps

module scan_sim_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_LENGTH = LONGEST_CHAIN + 256;
  localparam int CYCLES = LONGEST_CHAIN + PATTERN_LENGTH + 8;
  localparam int REPORT_LIMIT = 5;

  // CLOCKS
  // Both clocks shift at 10 ns, with rising edges at 5 ns plus whole periods.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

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

  // SHIFT MODE
  // Test mode hands the resets to the pins, which stay released. The functional inputs are 0.
  initial begin
    rst_n         = 1'b1;
    cfg_rst_n     = 1'b1;
    surfel_valid  = 1'b0;
    surfel_last   = 1'b0;
    surfel_data   = '0;
    pixel_valid   = 1'b0;
    pixel_first   = 1'b0;
    pixel_vertex  = '0;
    pixel_normal  = '0;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    dft_scan_en   = 1'b1;
    dft_test_mode = 1'b1;
    dft_scan_in   = '0;
  end

  // PATTERN
  // Each chain gets an alternating run, then single ones at uneven spacing, then a
  // pseudo-random run seeded by the chain number. A shift that is one cycle off breaks the
  // alternating run, any other offset moves the single ones.
  localparam int ALTERNATING = 64;
  localparam int WALKING = 192;

  logic pattern [CHAINS][PATTERN_LENGTH];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      int next_one;
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      next_one = ALTERNATING + chain;
      for (int k = 0; k < PATTERN_LENGTH; k++) begin
        if (k < ALTERNATING) begin
          pattern[chain][k] = (k % 2) ^ (chain % 2);
        end else if (k < ALTERNATING + WALKING) begin
          pattern[chain][k] = (k == next_one);
          if (k == next_one) next_one = k + 3 + (k % 11);
        end else begin
          pattern[chain][k] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // SHIFT AND COMPARE
  // In cycle n the output is sampled and the input takes pattern bit n 3 ns before the rising
  // edge, so bit k leaves a chain of length L in cycle k + L. The chain starts unknown, so the
  // output must stay unknown until cycle L.
  int mismatches [CHAINS];
  int early_known [CHAINS];
  int checked [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      early_known[chain] = 0;
      checked[chain] = 0;
    end
  end

  initial begin
    int failures;
    failures = 0;

    #2;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int k;
        logic expected;
        logic observed;
        length = CHAIN_LENGTH[chain];
        k = cycle - length;
        observed = dft_scan_out[chain];
        if (k < 0) begin
          if (!$isunknown(observed)) begin
            if (early_known[chain] < REPORT_LIMIT) $display("scan_sim: chain %0d output %b in cycle %0d, before the chain length %0d", chain, observed, cycle, length);
            early_known[chain]++;
          end
        end else if (k < PATTERN_LENGTH) begin
          expected = pattern[chain][k] ^ CHAIN_INVERTS[chain];
          if (observed !== expected) begin
            if (mismatches[chain] < REPORT_LIMIT) $display("scan_sim: chain %0d cycle %0d bit %0d: %b, expected %b", chain, cycle, k, observed, expected);
            mismatches[chain]++;
          end
          checked[chain]++;
        end
        dft_scan_in[chain] = (cycle < PATTERN_LENGTH) ? pattern[chain][cycle] : 1'b0;
      end
      #10;
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && early_known[chain] == 0 && checked[chain] == PATTERN_LENGTH) begin
        $display("PASS scan_sim chain %0d length %0d %s, %0d bits", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain]);
      end else begin
        $display("FAIL scan_sim chain %0d length %0d: %0d of %0d bits wrong, %0d known before the length", chain,
                 CHAIN_LENGTH[chain], mismatches[chain], checked[chain], early_known[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("PASS scan_sim %0d chains", CHAINS);
      $finish;
    end else begin
      $fatal(1, "FAIL scan_sim %0d of %0d chains", failures, CHAINS);
    end
  end

endmodule
