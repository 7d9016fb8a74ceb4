// Surfel-map association and point-to-plane accumulation engine.
module saluzzo_icp #(
  parameter int ASSOC_INTERVAL = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // SURFEL STREAM
  input  logic         surfel_valid,
  output logic         surfel_ready,
  input  logic         surfel_last,
  input  logic [127:0] surfel_data,

  // SCAN PIXELS
  input  logic         pixel_valid,
  input  logic         pixel_first,
  input  logic [47:0]  pixel_vertex,
  input  logic [35:0]  pixel_normal,
  output logic         map_ready,

  // PAIR RECORDS
  output logic         pair_valid,
  output logic [63:0]  pair_data,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         dft_scan_en,
  input  logic         dft_test_mode,
  input  logic [7:0]   dft_scan_in,
  output logic [7:0]   dft_scan_out
);

  // CORE RESET
  logic rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (dft_test_mode),
    .rst       (rst)
  );

  // Scan chains are stitched in layout
  assign dft_scan_out = 8'd0;

  // REGISTER PORT AND FILE
  logic          cfg_side_reset;
  logic          request_level;
  logic          request_write;
  logic [7:0]    request_addr;
  logic [31:0]   request_wdata;
  logic          acknowledge_level;
  logic [31:0]   read_data;
  logic [11:0]   cfg_normal_cos;
  logic [31:0]   cfg_dist_sq;
  logic [15:0]   cfg_huber_k;
  logic [20:0]   ring_top;
  logic [1343:0] ring_lower;
  logic          render_done;
  logic          tile_end;
  logic          sweep_active;
  logic [10:0]   sweep_addr;
  logic          render_phase;
  logic          associate_phase;
  logic [15:0]   tile_count;
  logic          conflict_pulse;
  logic          dropped_pulse;
  logic          early_pulse;
  logic          framing_pulse;
  logic          spacing_pulse;
  logic          acc_copy;
  logic [1119:0] acc_result;
  logic [13:0]   acc_inliers;
  logic [13:0]   acc_normal_rejects;
  logic          acc_saturated;
  logic [13:0]   acc_distance_rejects;

  reg_port u_reg_port (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .dft_test_mode     (dft_test_mode),
    .dft_scan_en       (dft_scan_en),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cfg_side_reset    (cfg_side_reset),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data)
  );

  reg_file #(
    .ASSOC_INTERVAL (ASSOC_INTERVAL)
  ) u_reg_file (
    .clk               (clk),
    .rst               (rst),
    .dft_test_mode     (dft_test_mode),
    .dft_scan_en       (dft_scan_en),
    .cfg_side_reset    (cfg_side_reset),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .cfg_normal_cos    (cfg_normal_cos),
    .cfg_dist_sq       (cfg_dist_sq),
    .cfg_huber_k       (cfg_huber_k),
    .ring_top          (ring_top),
    .ring_lower        (ring_lower),
    .render_done       (render_done),
    .tile_end          (tile_end),
    .sweep_active      (sweep_active),
    .sweep_addr        (sweep_addr),
    .render_phase      (render_phase),
    .associate_phase   (associate_phase),
    .tile_count        (tile_count),
    .map_ready         (map_ready),
    .conflict_pulse    (conflict_pulse),
    .dropped_pulse     (dropped_pulse),
    .early_pulse       (early_pulse),
    .framing_pulse     (framing_pulse),
    .spacing_pulse     (spacing_pulse),
    .acc_copy          (acc_copy),
    .acc_result        (acc_result),
    .acc_inliers       (acc_inliers),
    .acc_normal_rejects   (acc_normal_rejects),
    .acc_distance_rejects (acc_distance_rejects),
    .acc_saturated        (acc_saturated)
  );

  // RENDER
  logic         store_valid;
  logic [9:0]   store_id;
  logic [127:0] store_data;
  logic         proj_valid;
  logic         proj_render;
  logic         proj_last;
  logic [10:0]  proj_addr;
  logic [1:0]   proj_bank;
  logic [15:0]  proj_key;
  logic [9:0]   proj_id;
  logic [3:0]   issue_valid;
  logic [10:0]  issue_addr;
  logic [15:0]  issue_key;
  logic [9:0]   issue_id;
  logic [3:0]   lane_busy;

  render_project u_render_project (
    .clk           (clk),
    .rst           (rst),
    .dft_scan_en   (dft_scan_en),
    .render_phase  (render_phase),
    .surfel_valid  (surfel_valid),
    .surfel_ready  (surfel_ready),
    .surfel_last   (surfel_last),
    .surfel_data   (surfel_data),
    .ring_lower    (ring_lower),
    .ring_top      (ring_top),
    .store_valid   (store_valid),
    .store_id      (store_id),
    .store_data    (store_data),
    .dropped_pulse (dropped_pulse),
    .proj_valid    (proj_valid),
    .proj_render   (proj_render),
    .proj_last     (proj_last),
    .proj_addr     (proj_addr),
    .proj_bank     (proj_bank),
    .proj_key      (proj_key),
    .proj_id       (proj_id)
  );

  render_issue u_render_issue (
    .clk            (clk),
    .rst            (rst),
    .dft_scan_en    (dft_scan_en),
    .render_phase   (render_phase),
    .surfel_valid   (surfel_valid),
    .surfel_last    (surfel_last),
    .surfel_ready   (surfel_ready),
    .proj_valid     (proj_valid),
    .proj_render    (proj_render),
    .proj_last      (proj_last),
    .proj_addr      (proj_addr),
    .proj_bank      (proj_bank),
    .proj_key       (proj_key),
    .proj_id        (proj_id),
    .issue_valid    (issue_valid),
    .issue_addr     (issue_addr),
    .issue_key      (issue_key),
    .issue_id       (issue_id),
    .lane_busy      (lane_busy),
    .conflict_pulse (conflict_pulse),
    .render_done    (render_done)
  );

  // INDEX LANES
  logic [3:0]      index_read_lane;
  logic [10:0]     index_read_addr;
  logic [3:0]      index_clear_lane;
  logic [10:0]     index_clear_addr;
  logic [3:0][9:0] lane_entry_id;
  logic [3:0]      lane_entry_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    index_lane u_index_lane (
      .clk              (clk),
      .rst              (rst),
      .dft_scan_en      (dft_scan_en),
      .sweep_active     (sweep_active),
      .sweep_addr       (sweep_addr),
      .issue_valid      (issue_valid[lane]),
      .issue_addr       (issue_addr),
      .issue_key        (issue_key),
      .issue_id         (issue_id),
      .busy             (lane_busy[lane]),
      .assoc_read       (index_read_lane[lane]),
      .assoc_read_addr  (index_read_addr),
      .assoc_clear      (index_clear_lane[lane]),
      .assoc_clear_addr (index_clear_addr),
      .entry_id         (lane_entry_id[lane]),
      .entry_valid      (lane_entry_valid[lane])
    );
  end

  // ASSOCIATION FETCH
  logic        surfel_read;
  logic [9:0]  surfel_read_id;
  logic        a3_valid;
  logic        a3_skipped;
  logic        a3_framing;
  logic        a3_hit;
  logic        a3_last;
  logic [12:0] a3_index;
  logic [9:0]  a3_surfel_id;
  logic [7:0]  a3_tile;
  logic [47:0] a3_vertex;
  logic [35:0] a3_normal;
  logic [38:0] a3_negated_normal;
  logic [83:0] a3_surfel;

  assoc_fetch #(
    .ASSOC_INTERVAL (ASSOC_INTERVAL)
  ) u_assoc_fetch (
    .clk              (clk),
    .rst              (rst),
    .dft_scan_en      (dft_scan_en),
    .pixel_valid      (pixel_valid),
    .pixel_first      (pixel_first),
    .pixel_vertex     (pixel_vertex),
    .pixel_normal     (pixel_normal),
    .associate_phase  (associate_phase),
    .tile_number      (tile_count[7:0]),
    .tile_end         (tile_end),
    .index_read_lane  (index_read_lane),
    .index_read_addr  (index_read_addr),
    .index_clear_lane (index_clear_lane),
    .index_clear_addr (index_clear_addr),
    .lane_entry_id    (lane_entry_id),
    .lane_entry_valid (lane_entry_valid),
    .surfel_read      (surfel_read),
    .surfel_read_id   (surfel_read_id),
    .early_pulse      (early_pulse),
    .framing_pulse    (framing_pulse),
    .spacing_pulse    (spacing_pulse),
    .a3_valid         (a3_valid),
    .a3_skipped       (a3_skipped),
    .a3_framing       (a3_framing),
    .a3_hit           (a3_hit),
    .a3_last          (a3_last),
    .a3_index         (a3_index),
    .a3_surfel_id     (a3_surfel_id),
    .a3_tile          (a3_tile),
    .a3_vertex        (a3_vertex),
    .a3_normal        (a3_normal),
    .a3_negated_normal (a3_negated_normal)
  );

  surfel_store u_surfel_store (
    .clk         (clk),
    .rst         (rst),
    .dft_scan_en (dft_scan_en),
    .store_valid (store_valid),
    .store_id    (store_id),
    .store_data  (store_data),
    .read_enable (surfel_read),
    .read_id     (surfel_read_id),
    .a3_surfel   (a3_surfel)
  );

  // ASSOCIATION DATAPATH
  logic        a8_valid;
  logic        a8_skipped;
  logic        a8_framing;
  logic        a8_hit;
  logic        a8_last;
  logic [12:0] a8_index;
  logic [9:0]  a8_surfel_id;
  logic [7:0]  a8_tile;
  logic        a8_normal_pass;
  logic [47:0] a8_distance_high;
  logic        a8_distance_carry;
  logic [15:0] a8_residual;
  logic [15:0] a8_magnitude;
  logic [47:0] a8_vertex;
  logic [35:0] a8_surfel_normal;
  logic        a15_valid;
  logic        a15_skipped;
  logic        a15_framing;
  logic        a15_hit;
  logic        a15_last;
  logic [12:0] a15_index;
  logic [9:0]  a15_surfel_id;
  logic [7:0]  a15_tile;
  logic        a15_normal_pass;
  logic        a15_distance_pass;
  logic        a15_inlier;
  logic [15:0] a15_residual;
  logic [7:0]  a15_weight;
  logic [71:0] a15_jacobian;

  assoc_geometry u_assoc_geometry (
    .clk              (clk),
    .rst              (rst),
    .dft_scan_en      (dft_scan_en),
    .a3_valid         (a3_valid),
    .a3_skipped       (a3_skipped),
    .a3_framing       (a3_framing),
    .a3_hit           (a3_hit),
    .a3_last          (a3_last),
    .a3_index         (a3_index),
    .a3_surfel_id     (a3_surfel_id),
    .a3_tile          (a3_tile),
    .a3_vertex        (a3_vertex),
    .a3_normal        (a3_normal),
    .a3_negated_normal (a3_negated_normal),
    .a3_surfel        (a3_surfel),
    .cfg_normal_cos   (cfg_normal_cos),
    .cfg_dist_sq      (cfg_dist_sq),
    .a8_valid         (a8_valid),
    .a8_skipped       (a8_skipped),
    .a8_framing       (a8_framing),
    .a8_hit           (a8_hit),
    .a8_last          (a8_last),
    .a8_index         (a8_index),
    .a8_surfel_id     (a8_surfel_id),
    .a8_tile          (a8_tile),
    .a8_normal_pass   (a8_normal_pass),
    .a8_distance_high (a8_distance_high),
    .a8_distance_carry (a8_distance_carry),
    .a8_residual      (a8_residual),
    .a8_magnitude     (a8_magnitude),
    .a8_vertex        (a8_vertex),
    .a8_surfel_normal (a8_surfel_normal)
  );

  assoc_weight u_assoc_weight (
    .clk               (clk),
    .rst               (rst),
    .dft_scan_en       (dft_scan_en),
    .a8_valid          (a8_valid),
    .a8_skipped        (a8_skipped),
    .a8_framing        (a8_framing),
    .a8_hit            (a8_hit),
    .a8_last           (a8_last),
    .a8_index          (a8_index),
    .a8_surfel_id      (a8_surfel_id),
    .a8_tile           (a8_tile),
    .a8_normal_pass    (a8_normal_pass),
    .a8_distance_high  (a8_distance_high),
    .a8_distance_carry (a8_distance_carry),
    .a8_residual       (a8_residual),
    .a8_magnitude      (a8_magnitude),
    .a8_vertex         (a8_vertex),
    .a8_surfel_normal  (a8_surfel_normal),
    .cfg_huber_k       (cfg_huber_k),
    .a15_valid         (a15_valid),
    .a15_skipped       (a15_skipped),
    .a15_framing       (a15_framing),
    .a15_hit           (a15_hit),
    .a15_last          (a15_last),
    .a15_index         (a15_index),
    .a15_surfel_id     (a15_surfel_id),
    .a15_tile          (a15_tile),
    .a15_normal_pass   (a15_normal_pass),
    .a15_distance_pass (a15_distance_pass),
    .a15_inlier        (a15_inlier),
    .a15_residual      (a15_residual),
    .a15_weight        (a15_weight),
    .a15_jacobian      (a15_jacobian)
  );

  pair_out u_pair_out (
    .clk               (clk),
    .rst               (rst),
    .dft_scan_en       (dft_scan_en),
    .a15_valid         (a15_valid),
    .a15_skipped       (a15_skipped),
    .a15_framing       (a15_framing),
    .a15_hit           (a15_hit),
    .a15_index         (a15_index),
    .a15_surfel_id     (a15_surfel_id),
    .a15_tile          (a15_tile),
    .a15_normal_pass   (a15_normal_pass),
    .a15_distance_pass (a15_distance_pass),
    .a15_inlier        (a15_inlier),
    .a15_residual      (a15_residual),
    .a15_weight        (a15_weight),
    .pair_valid        (pair_valid),
    .pair_data         (pair_data)
  );

  accumulate #(
    .ASSOC_INTERVAL (ASSOC_INTERVAL)
  ) u_accumulate (
    .clk          (clk),
    .rst          (rst),
    .dft_scan_en  (dft_scan_en),
    .a15_valid    (a15_valid),
    .a15_last     (a15_last),
    .a15_inlier   (a15_inlier),
    .a15_hit      (a15_hit),
    .a15_normal_pass   (a15_normal_pass),
    .a15_distance_pass (a15_distance_pass),
    .a15_residual (a15_residual),
    .a15_weight   (a15_weight),
    .a15_jacobian (a15_jacobian),
    .acc_copy     (acc_copy),
    .acc_result   (acc_result),
    .acc_inliers  (acc_inliers),
    .acc_normal_rejects   (acc_normal_rejects),
    .acc_distance_rejects (acc_distance_rejects),
    .acc_saturated        (acc_saturated)
  );

endmodule
