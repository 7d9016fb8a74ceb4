// Core clock side of the register port: configuration, tile phases, status, counters and results.
module reg_file #(
  parameter int ASSOC_INTERVAL = 2
) (
  input  logic          clk,
  input  logic          rst,                 // core reset, synchronous, active high
  input  logic          dft_test_mode,
  input  logic          dft_scan_en,

  // HANDSHAKE FROM THE CONFIGURATION CLOCK
  input  logic          cfg_side_reset,      // from reg_port, resynchronized here
  input  logic          request_level,
  input  logic          request_write,
  input  logic [7:0]    request_addr,
  input  logic [31:0]   request_wdata,
  output logic          acknowledge_level,
  output logic [31:0]   read_data,

  // CONFIGURATION
  output logic [11:0]   cfg_normal_cos,
  output logic [31:0]   cfg_dist_sq,
  output logic [15:0]   cfg_huber_k,
  output logic [20:0]   ring_top,
  output logic [1343:0] ring_lower,          // L[r] at [21r+20:21r]

  // TILE SEQUENCE
  input  logic          render_done,
  input  logic          tile_end,
  output logic          sweep_active,
  output logic [10:0]   sweep_addr,
  output logic          render_phase,
  output logic          associate_phase,
  output logic [15:0]   tile_count,
  output logic          map_ready,

  // EVENT COUNTS
  input  logic          conflict_pulse,
  input  logic          dropped_pulse,
  input  logic          early_pulse,
  input  logic          framing_pulse,
  input  logic          spacing_pulse,

  // RESULTS
  input  logic          acc_copy,
  input  logic [1119:0] acc_result,          // term t at [40t+39:40t]
  input  logic [13:0]   acc_inliers,
  input  logic [13:0]   acc_normal_rejects,
  input  logic [13:0]   acc_distance_rejects,
  input  logic          acc_saturated
);

  localparam logic [31:0] ID_VALUE = {16'h5A1C, 8'h04, 5'b0, 3'(ASSOC_INTERVAL)};

  localparam logic [11:0] NORMAL_COS_RESET = 12'h6EE;
  localparam logic [31:0] DIST_SQ_RESET    = 32'h0001_0000;
  localparam logic [15:0] HUBER_K_RESET    = 16'h0020;
  localparam logic [20:0] RING_TOP_RESET   = 21'h0F_FFFF;

  logic cfg_rst;

  // CONFIGURATION RESET IN THE CORE CLOCK
  reset_sync u_cfg_reset_sync (
    .clk       (clk),
    .rst_n_in  (~cfg_side_reset),
    .test_mode (dft_test_mode),
    .rst       (cfg_rst)
  );

  // ---------------------------------------------------------------------------
  // TILE PHASES
  // ---------------------------------------------------------------------------

  logic sweep_last;
  logic sweep_enable;
  logic sweep_clk;

  assign sweep_last = (sweep_addr == 11'd2047);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active    <= 1'b1;
      render_phase    <= 1'b0;
      associate_phase <= 1'b0;
    end else if (sweep_active & sweep_last) begin
      sweep_active    <= 1'b0;
      render_phase    <= 1'b1;
    end else if (render_phase & render_done) begin
      render_phase    <= 1'b0;
      associate_phase <= 1'b1;
    end else if (associate_phase & tile_end) begin
      associate_phase <= 1'b0;
      render_phase    <= 1'b1;
    end
  end

  assign sweep_enable = rst | sweep_active;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      sweep_addr <= '0;
    end else begin
      sweep_addr <= sweep_addr + 11'd1;
    end
  end

  // Tile counter
  logic tile_advance;
  logic tile_enable;
  logic tile_clk;

  assign tile_advance = associate_phase & tile_end;
  assign tile_enable  = rst | tile_advance;

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      tile_count <= '0;
    end else begin
      tile_count <= tile_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_ready <= 1'b0;
    end else begin
      map_ready <= associate_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // HANDSHAKE AND ACCESS PIPELINE
  // ---------------------------------------------------------------------------

  logic        request_seen;
  logic        access_start;
  logic        access_busy;
  logic        perform_valid;
  logic        fetch_valid;
  logic        deliver_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_enable;
  logic        access_clk;

  sync_2ff u_request_sync (
    .clk (clk),
    .rst (cfg_rst),
    .d   (request_level),
    .q   (request_seen)
  );

  // An access starts only outside the core reset and the sweep. Once started it runs to the
  // acknowledge whatever the core reset does, because its registers see only cfg_rst.
  assign access_busy  = perform_valid | fetch_valid | deliver_valid;
  assign access_start = request_seen & ~acknowledge_level & ~access_busy & ~rst & ~sweep_active;

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      perform_valid <= 1'b0;
      fetch_valid   <= 1'b0;
      deliver_valid <= 1'b0;
    end else begin
      perform_valid <= access_start;
      fetch_valid   <= perform_valid;
      deliver_valid <= fetch_valid;
    end
  end

  // The request fields have been stable since before request_level rose, two or more
  // clock cycles before access_start, and stay so until a cfg_clk cycle after it falls, so they
  // are captured here without a synchronizer.
  assign access_enable = cfg_rst | access_start;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (cfg_rst) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= request_write;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  // The fields come from cfg_clk without a synchronizer, so they must hold at every clk edge at which
  // the synchronized request stays high.
  request_fields_held: assert property (@(posedge clk) disable iff (cfg_rst)
    request_seen && $past(request_seen) |-> $stable({request_write, request_addr, request_wdata}))
    else $error("register request fields moved under a synchronized request");

  // A request that is pending while the core reset or its sweep runs was raised before the host
  // could read the new reset's core reset seen bit, so its STATUS write does not clear that bit.
  // The mark is set while the synchronized request meets the reset or the sweep, and ends when
  // that request level falls, which a four-phase handshake does between any two accesses.
  logic request_met_reset;

  always_ff @(posedge clk) begin
    if (cfg_rst | ~request_seen) begin
      request_met_reset <= 1'b0;
    end else if (rst | sweep_active) begin
      request_met_reset <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      acknowledge_level <= 1'b0;
    end else if (deliver_valid) begin
      acknowledge_level <= 1'b1;
    end else if (~request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // Write strobes
  logic       write_strobe;
  logic       write_status;
  logic       write_normal_cos;
  logic       write_dist_sq;
  logic       write_huber_k;
  logic       write_ring_top;
  logic       write_ring;
  logic [5:0] write_ring_index;

  assign write_strobe     = perform_valid & access_write;
  assign write_status     = write_strobe & (access_addr == 8'h01);
  assign write_normal_cos = write_strobe & (access_addr == 8'h02);
  assign write_dist_sq    = write_strobe & (access_addr == 8'h03);
  assign write_huber_k    = write_strobe & (access_addr == 8'h04);
  assign write_ring_top   = write_strobe & (access_addr == 8'h05);
  assign write_ring       = write_strobe & (access_addr[7:6] == 2'b01);
  assign write_ring_index = access_addr[5:0];

  // ---------------------------------------------------------------------------
  // CONFIGURATION REGISTERS
  // ---------------------------------------------------------------------------

  logic threshold_enable;
  logic threshold_clk;

  assign threshold_enable = cfg_rst | write_normal_cos | write_dist_sq | write_huber_k | write_ring_top;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (cfg_rst) begin
      cfg_normal_cos <= NORMAL_COS_RESET;
      cfg_dist_sq    <= DIST_SQ_RESET;
      cfg_huber_k    <= HUBER_K_RESET;
      ring_top       <= RING_TOP_RESET;
    end else begin
      if (write_normal_cos) begin
        cfg_normal_cos <= access_wdata[11:0];
      end
      if (write_dist_sq) begin
        cfg_dist_sq <= access_wdata;
      end
      if (write_huber_k) begin
        cfg_huber_k <= access_wdata[15:0];
      end
      if (write_ring_top) begin
        ring_top <= access_wdata[20:0];
      end
    end
  end

  // Ring table, one clock gate per entry
  logic [20:0] ring [64];

  for (genvar r = 0; r < 64; r++) begin : g_ring
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = cfg_rst | (write_ring & (write_ring_index == 6'(r)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (dft_scan_en),
      .gated_clk   (entry_clk)
    );

    logic [20:0] lower_edge;

    always_ff @(posedge entry_clk) begin
      if (cfg_rst) begin
        lower_edge <= '0;
      end else begin
        lower_edge <= access_wdata[20:0];
      end
    end

    assign ring[r]                = lower_edge;
    assign ring_lower[21*r +: 21] = lower_edge;
  end

  // ---------------------------------------------------------------------------
  // STATUS
  // ---------------------------------------------------------------------------

  logic results_ready;
  logic overrun;
  logic reset_seen;
  logic clear_ready;
  logic clear_overrun;
  logic clear_reset_seen;

  assign clear_ready      = write_status & access_wdata[0];
  assign clear_overrun    = write_status & access_wdata[1];
  assign clear_reset_seen = write_status & access_wdata[2] & ~request_met_reset;

  // A copy wins over a clear in the same cycle, and so does the core reset. A clear of core reset
  // seen whose request was pending during the core reset or its sweep is dropped (request_met_reset).
  always_ff @(posedge clk) begin
    if (rst) begin
      results_ready <= 1'b0;
      overrun       <= 1'b0;
    end else begin
      if (acc_copy) begin
        results_ready <= 1'b1;
      end else if (clear_ready) begin
        results_ready <= 1'b0;
      end
      if (acc_copy & results_ready & ~clear_ready) begin
        overrun <= 1'b1;
      end else if (clear_overrun) begin
        overrun <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (clear_reset_seen) begin
      reset_seen <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // EVENT COUNTERS
  // ---------------------------------------------------------------------------

  logic [31:0] conflict_count;
  logic [15:0] dropped_count;
  logic [15:0] early_count;
  logic [15:0] framing_count;
  logic [15:0] spacing_count;

  logic conflict_clk;
  logic dropped_clk;
  logic early_clk;
  logic framing_clk;
  logic spacing_clk;

  clock_gate u_conflict_gate (
    .clk         (clk),
    .enable      (rst | conflict_pulse),
    .test_enable (dft_scan_en),
    .gated_clk   (conflict_clk)
  );

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (rst | dropped_pulse),
    .test_enable (dft_scan_en),
    .gated_clk   (dropped_clk)
  );

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (rst | early_pulse),
    .test_enable (dft_scan_en),
    .gated_clk   (early_clk)
  );

  clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (rst | framing_pulse),
    .test_enable (dft_scan_en),
    .gated_clk   (framing_clk)
  );

  clock_gate u_spacing_gate (
    .clk         (clk),
    .enable      (rst | spacing_pulse),
    .test_enable (dft_scan_en),
    .gated_clk   (spacing_clk)
  );

  always_ff @(posedge conflict_clk) begin
    if (rst) begin
      conflict_count <= '0;
    end else begin
      conflict_count <= conflict_count + 32'd1;
    end
  end

  always_ff @(posedge dropped_clk) begin
    if (rst) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  always_ff @(posedge early_clk) begin
    if (rst) begin
      early_count <= '0;
    end else begin
      early_count <= early_count + 16'd1;
    end
  end

  always_ff @(posedge framing_clk) begin
    if (rst) begin
      framing_count <= '0;
    end else begin
      framing_count <= framing_count + 16'd1;
    end
  end

  always_ff @(posedge spacing_clk) begin
    if (rst) begin
      spacing_count <= '0;
    end else begin
      spacing_count <= spacing_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // RESULT REGISTERS
  // ---------------------------------------------------------------------------

  logic [39:0] result_term [28];
  logic [13:0] result_inliers;
  logic [13:0] result_normal_rejects;
  logic [13:0] result_distance_rejects;
  logic [15:0] result_tile;
  logic        result_enable;
  logic        result_clk;

  assign result_enable = rst | acc_copy;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (result_clk)
  );

  // The tile counter has already advanced when the copy arrives, so the result tile is one less.
  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_inliers <= '0;
      result_tile    <= '0;
      result_normal_rejects   <= '0;
      result_distance_rejects <= '0;
    end else begin
      result_inliers <= acc_inliers;
      result_tile    <= tile_count - 16'd1;
      result_normal_rejects   <= acc_normal_rejects;
      result_distance_rejects <= acc_distance_rejects;
    end
  end

  for (genvar t = 0; t < 28; t++) begin : g_result
    always_ff @(posedge result_clk) begin
      if (rst) begin
        result_term[t] <= '0;
      end else begin
        result_term[t] <= acc_result[40*t +: 40];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // READBACK
  // ---------------------------------------------------------------------------

  // First level, registered one cycle after the access is performed
  logic [31:0] misc_value;
  logic [20:0] ring_value;
  logic [31:0] result_value;
  logic [39:0] result_padded [32];
  logic [4:0]  result_index;
  logic [1:0]  read_group;
  logic [1:0]  read_group_next;
  logic [31:0] read_misc;
  logic [20:0] read_ring;
  logic [31:0] read_result;
  logic        read_is_write;
  logic        fetch_clk;
  logic        deliver_clk;

  always_comb begin
    case (access_addr)
      8'h00:   misc_value = ID_VALUE;
      8'h01:   misc_value = {tile_count, 10'b0, associate_phase, render_phase, 1'b0, reset_seen, overrun, results_ready};
      8'h02:   misc_value = {{20{cfg_normal_cos[11]}}, cfg_normal_cos};
      8'h03:   misc_value = cfg_dist_sq;
      8'h04:   misc_value = {16'b0, cfg_huber_k};
      8'h05:   misc_value = {{11{ring_top[20]}}, ring_top};
      8'h08:   misc_value = conflict_count;
      8'h09:   misc_value = {16'b0, dropped_count};
      8'h0A:   misc_value = {16'b0, early_count};
      8'h0B:   misc_value = {16'b0, framing_count};
      8'h0C:   misc_value = {16'b0, spacing_count};
      default: misc_value = '0;
    endcase
  end

  assign ring_value = ring[access_addr[5:0]];

  for (genvar t = 0; t < 32; t++) begin : g_result_pad
    if (t < 28) begin : g_term
      assign result_padded[t] = result_term[t];
    end else if (t == 28) begin : g_tail
      assign result_padded[t] = {result_tile, 10'b0, result_inliers};
    end else begin : g_empty
      assign result_padded[t] = '0;
    end
  end

  // Word 28 holds RESULT_INLIERS low, with the saturation flag at bit 16, and RESULT_TILE high,
  // word 29 the normal and distance rejects, the others a term's halves.
  assign result_index = access_addr[5:1];

  always_comb begin
    if (result_index == 5'd28) begin
      result_value = access_addr[0] ? {16'b0, result_tile} : {15'b0, acc_saturated, 2'b0, result_inliers};
    end else if (result_index == 5'd29) begin
      result_value = access_addr[0] ? {18'b0, result_distance_rejects} : {18'b0, result_normal_rejects};
    end else if (access_addr[0]) begin
      result_value = {{24{result_padded[result_index][39]}}, result_padded[result_index][39:32]};
    end else begin
      result_value = result_padded[result_index][31:0];
    end
  end

  always_comb begin
    case (access_addr[7:6])
      2'b00:   read_group_next = 2'd1;
      2'b01:   read_group_next = 2'd2;
      2'b10:   read_group_next = (access_addr[5:0] <= 6'h3B) ? 2'd3 : 2'd0;
      default: read_group_next = 2'd0;
    endcase
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (perform_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    read_misc     <= misc_value;
    read_ring     <= ring_value;
    read_result   <= result_value;
    read_group    <= read_group_next;
    read_is_write <= access_write;
  end

  // Second level into the held read data, zero after a write
  logic deliver_enable;

  assign deliver_enable = cfg_rst | fetch_valid;

  clock_gate u_deliver_gate (
    .clk         (clk),
    .enable      (deliver_enable),
    .test_enable (dft_scan_en),
    .gated_clk   (deliver_clk)
  );

  always_ff @(posedge deliver_clk) begin
    if (cfg_rst | read_is_write) begin
      read_data <= '0;
    end else begin
      case (read_group)
        2'd1:    read_data <= read_misc;
        2'd2:    read_data <= {{11{read_ring[20]}}, read_ring};
        2'd3:    read_data <= read_result;
        default: read_data <= '0;
      endcase
    end
  end

endmodule
