// Association front end: pixel classification, index read and surfel fetch through A3.
module assoc_fetch #(
  parameter int ASSOC_INTERVAL = 2
) (
  input  logic             clk,
  input  logic             rst,                // core reset, synchronous, active high
  input  logic             dft_scan_en,

  // PIXEL INPUTS
  input  logic             pixel_valid,
  input  logic             pixel_first,
  input  logic [47:0]      pixel_vertex,
  input  logic [35:0]      pixel_normal,

  // TILE SEQUENCE
  input  logic             associate_phase,
  input  logic [7:0]       tile_number,
  output logic             tile_end,           // the tile's last pixel is classified in this cycle

  // INDEX LANES
  output logic [3:0]       index_read_lane,    // A1 read strobe per lane
  output logic [10:0]      index_read_addr,
  output logic [3:0]       index_clear_lane,   // clear strobe per lane, one cycle after the read
  output logic [10:0]      index_clear_addr,
  input  logic [3:0][9:0]  lane_entry_id,
  input  logic [3:0]       lane_entry_valid,

  // SURFEL READ, A2
  output logic             surfel_read,
  output logic [9:0]       surfel_read_id,

  // EVENT PULSES
  output logic             early_pulse,
  output logic             framing_pulse,
  output logic             spacing_pulse,

  // A3 TO THE DATAPATH
  output logic             a3_valid,
  output logic             a3_skipped,
  output logic             a3_framing,
  output logic             a3_hit,
  output logic             a3_last,
  output logic [12:0]      a3_index,
  output logic [9:0]       a3_surfel_id,
  output logic [7:0]       a3_tile,
  output logic [47:0]      a3_vertex,
  output logic [35:0]      a3_normal,
  output logic [38:0]      a3_negated_normal   // -n_p, 13 bits a component, for the normal dot
);

  // ---------------------------------------------------------------------------
  // A0 INPUT REGISTERS
  // ---------------------------------------------------------------------------

  logic        a0_valid;
  logic        a0_first;
  logic [47:0] a0_vertex;
  logic [35:0] a0_normal;
  logic        a0_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a0_valid <= 1'b0;
    end else begin
      a0_valid <= pixel_valid;
    end
  end

  clock_gate u_a0_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (a0_clk)
  );

  always_ff @(posedge a0_clk) begin
    a0_first  <= pixel_first;
    a0_vertex <= pixel_vertex;
    a0_normal <= pixel_normal;
  end

  // ---------------------------------------------------------------------------
  // CLASSIFICATION
  // ---------------------------------------------------------------------------

  logic [2:0]  since_last;      // cycles since the previous taken pixel, saturating
  logic        started;
  logic [12:0] pixel_count;     // index of the next associated pixel, 0 until the tile starts
  logic        spacing_short;
  logic        class_spacing;
  logic        class_early;
  logic        class_assoc;
  logic        class_framing;
  logic        class_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_last <= 3'(ASSOC_INTERVAL);
    end else if (a0_valid) begin
      since_last <= 3'd1;
    end else if (since_last < 3'(ASSOC_INTERVAL)) begin
      since_last <= since_last + 3'd1;
    end
  end

  assign spacing_short = since_last < 3'(ASSOC_INTERVAL);

  assign class_spacing = a0_valid & spacing_short;
  assign class_assoc   = a0_valid & ~spacing_short & associate_phase & (started | a0_first);
  assign class_early   = a0_valid & ~spacing_short & ~class_assoc;
  assign class_framing = class_assoc & started & a0_first;
  assign class_last    = class_assoc & (&pixel_count);

  assign tile_end = class_last;

  // The count wraps to 0 after index 8191, which also closes the tile.
  always_ff @(posedge clk) begin
    if (rst | ~associate_phase) begin
      started     <= 1'b0;
      pixel_count <= '0;
    end else if (class_assoc) begin
      started     <= ~class_last;
      pixel_count <= pixel_count + 13'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // A1 INDEX READ
  // ---------------------------------------------------------------------------

  // Bank (row + col)[1:0] at address {row, col[6:2]}, with row = index[12:7], col = index[6:0]
  logic [1:0] read_bank;

  assign read_bank       = pixel_count[8:7] + pixel_count[1:0];
  assign index_read_addr = pixel_count[12:2];

  for (genvar l = 0; l < 4; l++) begin : g_read_lane
    assign index_read_lane[l] = class_assoc & (read_bank == 2'(l));
  end

  logic        a1_valid;
  logic        a1_skipped;
  logic        a1_framing;
  logic        a1_last;
  logic [3:0]  a1_lane;
  logic [12:0] a1_index;
  logic [7:0]  a1_tile;
  logic [47:0] a1_vertex;
  logic [35:0] a1_normal;
  logic        a1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid      <= 1'b0;
      a1_skipped    <= 1'b0;
      a1_framing    <= 1'b0;
      a1_last       <= 1'b0;
      a1_lane       <= '0;
      early_pulse   <= 1'b0;
      framing_pulse <= 1'b0;
      spacing_pulse <= 1'b0;
    end else begin
      a1_valid      <= a0_valid;
      a1_skipped    <= class_spacing | class_early;
      a1_framing    <= class_framing;
      a1_last       <= class_last;
      a1_lane       <= index_read_lane;
      early_pulse   <= class_early;
      framing_pulse <= class_framing;
      spacing_pulse <= class_spacing;
    end
  end

  clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (a0_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_index  <= class_assoc ? pixel_count : 13'd0;
    a1_tile   <= tile_number;
    a1_vertex <= a0_vertex;
    a1_normal <= a0_normal;
  end

  assign index_clear_lane = a1_lane;
  assign index_clear_addr = a1_index[12:2];

  // ---------------------------------------------------------------------------
  // A2 ENTRY SELECT AND SURFEL READ
  // ---------------------------------------------------------------------------

  // Critical path: lane read data to the surfel bank enable and address. Only the lane
  // that was read has a strobe in a1_lane, so the select is a plain AND-OR.
  logic       entry_hit;
  logic [9:0] entry_id;

  always_comb begin
    entry_hit = 1'b0;
    entry_id  = '0;
    for (int l = 0; l < 4; l++) begin
      entry_hit = entry_hit | (a1_lane[l] & lane_entry_valid[l]);
      entry_id  = entry_id | (lane_entry_id[l] & {10{a1_lane[l]}});
    end
  end

  assign surfel_read    = entry_hit;
  assign surfel_read_id = entry_id;

  logic        a2_valid;
  logic        a2_skipped;
  logic        a2_framing;
  logic        a2_hit;
  logic        a2_last;
  logic [12:0] a2_index;
  logic [9:0]  a2_surfel_id;
  logic [7:0]  a2_tile;
  logic [47:0] a2_vertex;
  logic [35:0] a2_normal;
  logic        a2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid   <= 1'b0;
      a2_skipped <= 1'b0;
      a2_framing <= 1'b0;
      a2_hit     <= 1'b0;
      a2_last    <= 1'b0;
    end else begin
      a2_valid   <= a1_valid;
      a2_skipped <= a1_skipped;
      a2_framing <= a1_framing;
      a2_hit     <= entry_hit;
      a2_last    <= a1_last;
    end
  end

  clock_gate u_a2_gate (
    .clk         (clk),
    .enable      (a1_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_index     <= a1_index;
    a2_surfel_id <= entry_hit ? entry_id : 10'd0;
    a2_tile      <= a1_tile;
    a2_vertex    <= a1_vertex;
    a2_normal    <= a1_normal;
  end

  // ---------------------------------------------------------------------------
  // A3 REGISTERS
  // ---------------------------------------------------------------------------

  logic a3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a3_valid   <= 1'b0;
      a3_skipped <= 1'b0;
      a3_framing <= 1'b0;
      a3_hit     <= 1'b0;
      a3_last    <= 1'b0;
    end else begin
      a3_valid   <= a2_valid;
      a3_skipped <= a2_skipped;
      a3_framing <= a2_framing;
      a3_hit     <= a2_hit;
      a3_last    <= a2_last;
    end
  end

  clock_gate u_a3_gate (
    .clk         (clk),
    .enable      (a2_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    a3_index     <= a2_index;
    a3_surfel_id <= a2_surfel_id;
    a3_tile      <= a2_tile;
    a3_vertex    <= a2_vertex;
    a3_normal    <= a2_normal;
    // The negation takes the pixel normal's spare time here, off the
    // compute stage A4
    for (int i = 0; i < 3; i++) begin
      a3_negated_normal[13*i +: 13] <= -13'($signed(a2_normal[12*i +: 12]));
    end
  end

endmodule
