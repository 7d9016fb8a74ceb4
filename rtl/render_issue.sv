// Render queue, surfel credit, bank scheduler and the end of the render phase.
module render_issue (
  input  logic        clk,
  input  logic        rst,              // core reset, synchronous, active high
  input  logic        dft_scan_en,
  input  logic        render_phase,

  // SURFEL PORT HANDSHAKE
  input  logic        surfel_valid,
  input  logic        surfel_last,
  output logic        surfel_ready,

  // PROJECTED SURFELS
  input  logic        proj_valid,
  input  logic        proj_render,
  input  logic        proj_last,
  input  logic [10:0] proj_addr,
  input  logic [1:0]  proj_bank,
  input  logic [15:0] proj_key,
  input  logic [9:0]  proj_id,

  // ISSUE TO THE INDEX LANES, registered, one lane at a time
  output logic [3:0]  issue_valid,
  output logic [10:0] issue_addr,
  output logic [15:0] issue_key,
  output logic [9:0]  issue_id,
  input  logic [3:0]  lane_busy,

  output logic        conflict_pulse,
  output logic        render_done
);

  localparam int DEPTH = 32;

  // ---------------------------------------------------------------------------
  // RENDER QUEUE
  // ---------------------------------------------------------------------------

  // Collapsing queue, oldest entry at index 0
  logic [10:0]      entry_addr [DEPTH];
  logic [3:0]       entry_lane [DEPTH];  // bank as a one-hot lane strobe
  logic [15:0]      entry_key  [DEPTH];
  logic [9:0]       entry_id   [DEPTH];
  logic [DEPTH-1:0] occupied;           // thermometer, bit i set for i < count
  logic [5:0]       count;
  logic             enqueue;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] older_eligible;     // an eligible entry at a lower index
  logic [DEPTH-1:0] chosen;
  logic [DEPTH-2:0] shift;
  logic             issue_any;
  logic [5:0]       write_position;

  logic [3:0] proj_lane;

  assign enqueue = proj_valid & proj_render;

  for (genvar b = 0; b < 4; b++) begin : g_proj_lane
    assign proj_lane[b] = proj_bank == 2'(b);
  end

  // Scheduler: oldest entry whose bank was not issued in the previous cycle
  for (genvar i = 0; i < DEPTH; i++) begin : g_eligible
    assign eligible[i] = occupied[i] & ~(|(entry_lane[i] & issue_valid));
  end

  // Prefix OR in five levels, so the choice and the shift take log depth
  logic [DEPTH-1:0] prefix [6];

  assign prefix[0] = eligible;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    for (genvar i = 0; i < DEPTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_join
        assign prefix[level+1][i] = prefix[level][i] | prefix[level][i - (1 << level)];
      end else begin : g_pass
        assign prefix[level+1][i] = prefix[level][i];
      end
    end
  end

  assign older_eligible = {prefix[5][DEPTH-2:0], 1'b0};

  assign chosen    = eligible & ~older_eligible;
  assign shift     = eligible[DEPTH-2:0] | older_eligible[DEPTH-2:0];
  assign issue_any = |eligible;

  assign write_position = count - {5'b0, issue_any};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load_new;
    logic load_above;
    logic entry_enable;
    logic entry_clk;

    assign load_new = enqueue & (write_position == 6'(i));

    if (i < DEPTH - 1) begin : g_above
      assign load_above = shift[i] & occupied[i+1];
    end else begin : g_top
      assign load_above = 1'b0;
    end

    assign entry_enable = load_new | load_above;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (dft_scan_en),
      .gated_clk   (entry_clk)
    );

    logic [10:0] addr;
    logic [3:0]  lane;
    logic [15:0] key;
    logic [9:0]  id;

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        if (load_new) begin
          addr <= proj_addr;
          lane <= proj_lane;
          key  <= proj_key;
          id   <= proj_id;
        end else begin
          addr <= entry_addr[i+1];
          lane <= entry_lane[i+1];
          key  <= entry_key[i+1];
          id   <= entry_id[i+1];
        end
      end
    end else begin : g_load
      always_ff @(posedge entry_clk) begin
        addr <= proj_addr;
        lane <= proj_lane;
        key  <= proj_key;
        id   <= proj_id;
      end
    end

    assign entry_addr[i] = addr;
    assign entry_lane[i] = lane;
    assign entry_key[i]  = key;
    assign entry_id[i]   = id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count    <= '0;
      occupied <= '0;
    end else begin
      count <= count + {5'b0, enqueue} - {5'b0, issue_any};
      if (enqueue & ~issue_any) begin
        occupied <= {occupied[DEPTH-2:0], 1'b1};
      end else if (issue_any & ~enqueue) begin
        occupied <= {1'b0, occupied[DEPTH-1:1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ISSUE REGISTERS
  // ---------------------------------------------------------------------------

  logic [10:0] chosen_addr;
  logic [3:0]  chosen_lane;
  logic [15:0] chosen_key;
  logic [9:0]  chosen_id;
  logic        issue_clk;

  always_comb begin
    chosen_addr = '0;
    chosen_lane = '0;
    chosen_key  = '0;
    chosen_id   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      chosen_addr = chosen_addr | (entry_addr[i] & {11{chosen[i]}});
      chosen_lane = chosen_lane | (entry_lane[i] & {4{chosen[i]}});
      chosen_key  = chosen_key | (entry_key[i] & {16{chosen[i]}});
      chosen_id   = chosen_id | (entry_id[i] & {10{chosen[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= chosen_lane;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (dft_scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_addr <= chosen_addr;
    issue_key  <= chosen_key;
    issue_id   <= chosen_id;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      conflict_pulse <= 1'b0;
    end else begin
      conflict_pulse <= (count != 6'd0) & ~issue_any;
    end
  end

  // ---------------------------------------------------------------------------
  // SURFEL CREDIT
  // ---------------------------------------------------------------------------

  // Surfels from the input register through the projection and the queue. A surfel
  // leaves the count when it is issued, or at the end of the projection when it is
  // not rendered.
  logic [5:0] outstanding;
  logic [5:0] remaining;
  logic       taken;
  logic       last_taken;
  logic       room_after_take;
  logic       room_without_take;

  assign taken     = surfel_valid & surfel_ready;
  assign remaining = outstanding - {5'b0, issue_any} - {5'b0, proj_valid & ~proj_render};

  assign room_after_take   = remaining <= 6'd30;
  assign room_without_take = remaining <= 6'd31;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= taken ? remaining + 6'd1 : remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~render_phase) begin
      last_taken <= 1'b0;
    end else if (taken & surfel_last) begin
      last_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      surfel_ready <= 1'b0;
    end else if (taken) begin
      surfel_ready <= render_phase & ~surfel_last & room_after_take;
    end else begin
      surfel_ready <= render_phase & ~last_taken & room_without_take;
    end
  end

  // ---------------------------------------------------------------------------
  // END OF RENDER
  // ---------------------------------------------------------------------------

  logic token_seen;

  always_ff @(posedge clk) begin
    if (rst | ~render_phase | render_done) begin
      token_seen <= 1'b0;
    end else if (proj_last) begin
      token_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      render_done <= 1'b0;
    end else begin
      render_done <= render_phase & ~render_done & token_seen & (count == 6'd0) & ~(|issue_valid) & ~(|lane_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(enqueue && count == 6'(DEPTH) && !issue_any));
      assert (outstanding <= 6'(DEPTH));
    end
  end

endmodule
