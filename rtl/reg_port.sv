// Configuration clock side of the register port handshake.
module reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,        // pin, asynchronous, active low
  input  logic        dft_test_mode,
  input  logic        dft_scan_en,

  // HOST PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING TO THE CORE CLOCK
  output logic        cfg_side_reset,   // synchronized configuration reset, active high
  output logic        request_level,
  output logic        request_write,    // held from before request_level rises until a cycle after it falls
  output logic [7:0]  request_addr,     // held as request_write
  output logic [31:0] request_wdata,    // held as request_write
  input  logic        acknowledge_level,
  input  logic [31:0] read_data         // held while acknowledge_level is high
);

  localparam int RESET_HOLD = 4;        // cfg_clk cycles the reset stays on after the pin level

  logic reset_captured;                 // synchronized pin level
  logic rst;                            // configuration reset of this side
  logic request_in;
  logic acknowledge_seen;
  logic hold_enable;
  logic hold_clk;
  logic capture;
  logic rdata_enable;
  logic rdata_clk;

  // RESET
  reset_sync u_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (dft_test_mode),
    .rst       (reset_captured)
  );

  // Reset hold
  // The reset stays on for RESET_HOLD cycles after the synchronized pin level falls, so that even a
  // pulse of one cycle resets the clk side and its acknowledge is seen low here before the port
  // restarts. The clk copy is the hold register alone, so that a single flop drives the crossing.
  // Test mode passes the pin straight through, as the synchronizer does.
  logic [$clog2(RESET_HOLD)-1:0] reset_count;
  logic                          reset_hold;

  always_ff @(posedge cfg_clk) begin
    if (reset_captured) begin
      reset_count <= $bits(reset_count)'(RESET_HOLD - 1);
    end else if (reset_count != '0) begin
      reset_count <= reset_count - 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    reset_hold <= reset_captured | (reset_count != '0);
  end

  assign rst            = reset_captured | (reset_hold & ~dft_test_mode);
  assign cfg_side_reset = dft_test_mode ? reset_captured : reset_hold;

  // INPUT REGISTERS
  // The request passes two flops that take no reset, so that it lines up with the
  // captured reset pin level, which the synchronizer delays by two cycles.
  logic request_delayed;

  always_ff @(posedge cfg_clk) begin
    request_in      <= reg_req;
    request_delayed <= request_in;
  end

  // Address, direction and data load only while no request is up and none was in the cycle before,
  // so they are stable for the core from before the request level rises until a cfg_clk cycle after
  // it falls. The configuration reset clears the level but not the fields: the core may still see
  // the level for a few clk cycles and start the waiting access, which then takes the fields whole.
  logic request_level_before;

  always_ff @(posedge cfg_clk) begin
    request_level_before <= request_level;
  end

  assign hold_enable = ~request_level & ~request_level_before;

  clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (hold_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  // Left out of the configuration reset so that it shows the core's real acknowledge
  // right after the release, which the start condition below relies on.
  sync_2ff u_acknowledge_sync (
    .clk (cfg_clk),
    .rst (1'b0),
    .d   (acknowledge_level),
    .q   (acknowledge_seen)
  );

  // REQUEST LEVEL
  // A request that was high while the reset pin was low is abandoned, and the next one
  // starts only after the request has been seen low. A request raised after the pin is
  // released is served once the held reset ends, so the abandon test uses the captured
  // pin level, which lines up with the delayed request. A new request also waits for the
  // core's acknowledge to be seen low.
  logic request_armed;

  always_ff @(posedge cfg_clk) begin
    if (~request_delayed) begin
      request_armed <= 1'b1;
    end else if (reset_captured) begin
      request_armed <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      request_level <= 1'b0;
    end else begin
      request_level <= request_delayed & (request_level | (request_armed & ~acknowledge_seen));
    end
  end

  // ACKNOWLEDGE AND READ DATA
  // The port runs on for two cycles after the pin falls, until the synchronizer output
  // arrives, and a pin pulse of one cycle ends before that. An acknowledge therefore rises
  // only if the host has held its request in this cycle and the one before, so that an
  // access abandoned with the reset is not acknowledged to the next request.
  assign capture = request_level & acknowledge_seen & ~reg_ack;

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request_level & acknowledge_seen & (reg_ack | (reg_req & request_in));
    end
  end

  assign rdata_enable = rst | capture;

  clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (rdata_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

endmodule
