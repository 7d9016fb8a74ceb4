// Surfel input, ID assignment and the projection pipeline onto the tile.
module render_project (
  input  logic          clk,
  input  logic          rst,            // core reset, synchronous, active high
  input  logic          dft_scan_en,
  input  logic          render_phase,

  // SURFEL INPUT PORT
  input  logic          surfel_valid,
  input  logic          surfel_ready,   // from render_issue
  input  logic          surfel_last,
  input  logic [127:0]  surfel_data,

  // RING TABLE
  input  logic [1343:0] ring_lower,     // L[r] at [21r+20:21r]
  input  logic [20:0]   ring_top,

  // SURFEL WRITE, straight from the input registers
  output logic          store_valid,
  output logic [9:0]    store_id,
  output logic [127:0]  store_data,
  output logic          dropped_pulse,

  // PROJECTED SURFEL TO THE RENDER QUEUE
  output logic          proj_valid,     // every taken surfel leaves here once
  output logic          proj_render,    // it is depth-tested
  output logic          proj_last,      // end-of-tile token
  output logic [10:0]   proj_addr,      // {row, col[6:2]}
  output logic [1:0]    proj_bank,      // (row + col)[1:0]
  output logic [15:0]   proj_key,
  output logic [9:0]    proj_id
);

  // ---------------------------------------------------------------------------
  // INPUT REGISTERS AND SURFEL ID
  // ---------------------------------------------------------------------------

  logic         taken;
  logic         in_valid;
  logic         in_last;
  logic [127:0] in_data;
  logic         in_clk;
  logic [9:0]   id_count;
  logic         id_over;        // 1,024 surfels already taken in this tile

  assign taken = surfel_valid & surfel_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= taken;
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (dft_scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_last <= surfel_last;
    in_data <= surfel_data;
  end

  always_ff @(posedge clk) begin
    if (rst | ~render_phase) begin
      id_count <= '0;
      id_over  <= 1'b0;
    end else if (in_valid) begin
      id_count <= id_count + 10'd1;
      id_over  <= id_over | (&id_count);
    end
  end

  assign store_valid = in_valid & ~id_over;
  assign store_id    = id_count;
  assign store_data  = in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_pulse <= 1'b0;
    end else begin
      dropped_pulse <= in_valid & id_over;
    end
  end

  // ---------------------------------------------------------------------------
  // P1 MAGNITUDES
  // ---------------------------------------------------------------------------

  logic [15:0] qx;
  logic [15:0] qy;
  logic [15:0] qz;

  assign qx = in_data[15:0];
  assign qy = in_data[31:16];
  assign qz = in_data[47:32];

  logic        p1_valid;
  logic        p1_last;
  logic        p1_keep;
  logic [9:0]  p1_id;
  logic [15:0] p1_ax;
  logic [15:0] p1_ay;
  logic [15:0] p1_az;
  logic        p1_sx;
  logic        p1_sy;
  logic        p1_sz;
  logic        p1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= in_valid;
    end
  end

  clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_last <= in_last;
    p1_keep <= ~id_over;
    p1_id   <= id_count;
    p1_ax   <= qx[15] ? 16'(-qx) : qx;
    p1_ay   <= qy[15] ? 16'(-qy) : qy;
    p1_az   <= qz[15] ? 16'(-qz) : qz;
    p1_sx   <= qx[15];
    p1_sy   <= qy[15];
    p1_sz   <= qz[15];
  end

  // ---------------------------------------------------------------------------
  // P2 PARTIAL SQUARES AND OCTANT SWAP
  // ---------------------------------------------------------------------------

  // a^2 = (h*256 + l)^2 = h*h << 16 + h*l << 9 + l*l, with h at most 128
  logic        p2_valid;
  logic        p2_last;
  logic        p2_keep;
  logic [9:0]  p2_id;
  logic [15:0] p2_ax;
  logic [15:0] p2_ay;
  logic        p2_sx;
  logic        p2_sy;
  logic        p2_sz;
  logic        p2_swap;
  logic [14:0] p2_x_hh;
  logic [15:0] p2_x_hl;
  logic [15:0] p2_x_ll;
  logic [14:0] p2_y_hh;
  logic [15:0] p2_y_hl;
  logic [15:0] p2_y_ll;
  logic [14:0] p2_z_hh;
  logic [15:0] p2_z_hl;
  logic [15:0] p2_z_ll;
  logic        p2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_last <= p1_last;
    p2_keep <= p1_keep;
    p2_id   <= p1_id;
    p2_ax   <= p1_ax;
    p2_ay   <= p1_ay;
    p2_sx   <= p1_sx;
    p2_sy   <= p1_sy;
    p2_sz   <= p1_sz;
    p2_swap <= p1_ay > p1_ax;
    p2_x_hh <= 15'(p1_ax[15:8] * p1_ax[15:8]);
    p2_x_hl <= p1_ax[15:8] * p1_ax[7:0];
    p2_x_ll <= p1_ax[7:0] * p1_ax[7:0];
    p2_y_hh <= 15'(p1_ay[15:8] * p1_ay[15:8]);
    p2_y_hl <= p1_ay[15:8] * p1_ay[7:0];
    p2_y_ll <= p1_ay[7:0] * p1_ay[7:0];
    p2_z_hh <= 15'(p1_az[15:8] * p1_az[15:8]);
    p2_z_hl <= p1_az[15:8] * p1_az[7:0];
    p2_z_ll <= p1_az[7:0] * p1_az[7:0];
  end

  // ---------------------------------------------------------------------------
  // P3 SQUARES AND OCTANT FOLD
  // ---------------------------------------------------------------------------

  logic        p3_valid;
  logic        p3_last;
  logic        p3_keep;
  logic [9:0]  p3_id;
  logic        p3_sx;
  logic        p3_sy;
  logic        p3_sz;
  logic        p3_swap;
  logic [15:0] p3_lo;
  logic [15:0] p3_hi;
  logic [30:0] p3_xx;
  logic [30:0] p3_yy;
  logic [30:0] p3_zz;
  logic        p3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_last <= p2_last;
    p3_keep <= p2_keep;
    p3_id   <= p2_id;
    p3_sx   <= p2_sx;
    p3_sy   <= p2_sy;
    p3_sz   <= p2_sz;
    p3_swap <= p2_swap;
    p3_lo   <= p2_swap ? p2_ax : p2_ay;
    p3_hi   <= p2_swap ? p2_ay : p2_ax;
    p3_xx   <= {p2_x_hh, 16'b0} + {6'b0, p2_x_hl, 9'b0} + {15'b0, p2_x_ll};
    p3_yy   <= {p2_y_hh, 16'b0} + {6'b0, p2_y_hl, 9'b0} + {15'b0, p2_y_ll};
    p3_zz   <= {p2_z_hh, 16'b0} + {6'b0, p2_z_hl, 9'b0} + {15'b0, p2_z_ll};
  end

  // ---------------------------------------------------------------------------
  // P4 SUMS AND DIVISOR MULTIPLES
  // ---------------------------------------------------------------------------

  logic        p4_valid;
  logic        p4_last;
  logic        p4_keep;
  logic [9:0]  p4_id;
  logic        p4_sx;
  logic        p4_sy;
  logic        p4_sz;
  logic        p4_swap;
  logic        p4_equal;        // lo = hi, also for lo = hi = 0, gives t = 1024
  logic [15:0] p4_lo;
  logic [15:0] p4_hi;
  logic [16:0] p4_hi3;
  logic [19:0] p4_range;        // S >> 12, S = x^2 + y^2 + z^2
  logic [31:0] p4_d;            // D = x^2 + y^2
  logic [32:0] p4_d3;           // 3D
  logic [30:0] p4_n;            // N = z^2
  logic        p4_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (p3_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_last  <= p3_last;
    p4_keep  <= p3_keep;
    p4_id    <= p3_id;
    p4_sx    <= p3_sx;
    p4_sy    <= p3_sy;
    p4_sz    <= p3_sz;
    p4_swap  <= p3_swap;
    p4_equal <= p3_lo == p3_hi;
    p4_lo    <= p3_lo;
    p4_hi    <= p3_hi;
    p4_hi3   <= {1'b0, p3_hi} + {p3_hi, 1'b0};
    p4_range <= 20'(({1'b0, p3_xx} + {1'b0, p3_yy} + {1'b0, p3_zz}) >> 12);
    p4_d     <= {1'b0, p3_xx} + {1'b0, p3_yy};
    p4_d3    <= {2'b0, p3_xx} + {2'b0, p3_yy} + {1'b0, p3_xx, 1'b0} + {1'b0, p3_yy, 1'b0};
    p4_n     <= p3_zz;
  end

  // ---------------------------------------------------------------------------
  // P5 TO P14 DIVIDERS
  // ---------------------------------------------------------------------------

  // Both dividers are restoring radix 4: each stage tries 4r - D, 4r - 2D and 4r - 3D
  // side by side and keeps the largest that is not negative. The elevation divider
  // gives R = floor(N * 2^20 / D) in ten stages, the column divider
  // t = floor(lo * 1024 / hi) in five.
  localparam int STEPS = 10;
  localparam int COLUMN_STEPS = 5;

  // Tangent boundaries round(1024 * tan(k * pi / 64)), k = 1..15
  localparam logic [10:0] TANGENT [1:15] = '{
    11'd50,  11'd101, 11'd152, 11'd204, 11'd256,
    11'd311, 11'd366, 11'd424, 11'd484, 11'd547,
    11'd614, 11'd684, 11'd759, 11'd840, 11'd928
  };

  for (genvar k = 0; k < STEPS; k++) begin : g_step
    logic           valid;
    logic           last;
    logic           keep;
    logic [9:0]     id;
    logic [15:0]    key;
    logic           negative;           // q_z < 0
    logic           saturate;           // N >= D
    logic           flat;               // D = 0
    logic [2*k+1:0] quotient;
    logic           stage_clk;
    logic           previous_valid;
    logic [31:0]    previous_remainder;
    logic [31:0]    previous_d;
    logic [32:0]    previous_d3;
    logic [34:0]    minus1;
    logic [34:0]    minus2;
    logic [34:0]    minus3;
    logic [1:0]     digit;

    if (k == 0) begin : g_first
      assign previous_valid     = p4_valid;
      assign previous_remainder = {1'b0, p4_n};
      assign previous_d         = p4_d;
      assign previous_d3        = p4_d3;
    end else begin : g_next
      assign previous_valid     = g_step[k-1].valid;
      assign previous_remainder = g_step[k-1].g_carry.remainder;
      assign previous_d         = g_step[k-1].g_carry.d;
      assign previous_d3        = g_step[k-1].g_carry.d3;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= previous_valid;
      end
    end

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (previous_valid),
      .test_enable (dft_scan_en),
      .gated_clk   (stage_clk)
    );

    // Elevation step. The remainder stays below D, so 32 bits hold it; the upper
    // difference bits only give the sign.
    assign minus1 = {1'b0, previous_remainder, 2'b0} - {3'b0, previous_d};
    assign minus2 = {1'b0, previous_remainder, 2'b0} - {2'b0, previous_d, 1'b0};
    assign minus3 = {1'b0, previous_remainder, 2'b0} - {2'b0, previous_d3};

    assign digit[1] = ~minus2[34];
    assign digit[0] = ~minus3[34] | (minus2[34] & ~minus1[34]);

    if (k == 0) begin : g_quotient_first
      always_ff @(posedge stage_clk) begin
        quotient <= digit;
      end
    end else begin : g_quotient_next
      always_ff @(posedge stage_clk) begin
        quotient <= {g_step[k-1].quotient, digit};
      end
    end

    if (k < STEPS - 1) begin : g_carry
      logic [31:0] remainder;
      logic [31:0] d;
      logic [32:0] d3;

      always_ff @(posedge stage_clk) begin
        case (digit)
          2'd3:    remainder <= minus3[31:0];
          2'd2:    remainder <= minus2[31:0];
          2'd1:    remainder <= minus1[31:0];
          default: remainder <= {previous_remainder[29:0], 2'b0};
        endcase
        d  <= previous_d;
        d3 <= previous_d3;
      end
    end

    // Side band: key and flags
    if (k == 0) begin : g_side_first
      always_ff @(posedge stage_clk) begin
        last     <= p4_last;
        keep     <= p4_keep;
        id       <= p4_id;
        key      <= (|p4_range[19:16]) ? 16'hFFFF : p4_range[15:0];
        negative <= p4_sz;
        saturate <= {1'b0, p4_n} >= p4_d;
        flat     <= p4_d == 32'd0;
      end
    end else begin : g_side_next
      always_ff @(posedge stage_clk) begin
        last     <= g_step[k-1].last;
        keep     <= g_step[k-1].keep;
        id       <= g_step[k-1].id;
        key      <= g_step[k-1].key;
        negative <= g_step[k-1].negative;
        saturate <= g_step[k-1].saturate;
        flat     <= g_step[k-1].flat;
      end
    end

    // Column step, in the first five stages
    if (k < COLUMN_STEPS) begin : g_column
      logic           swap;
      logic           sx;
      logic           sy;
      logic           equal;
      logic [2*k+1:0] t;
      logic           previous_swap;
      logic           previous_sx;
      logic           previous_sy;
      logic           previous_equal;
      logic [15:0]    previous_remainder_c;
      logic [15:0]    previous_hi;
      logic [16:0]    previous_hi3;
      logic [18:0]    minus1_c;
      logic [18:0]    minus2_c;
      logic [18:0]    minus3_c;
      logic [1:0]     digit_c;

      if (k == 0) begin : g_first_c
        assign previous_swap        = p4_swap;
        assign previous_sx          = p4_sx;
        assign previous_sy          = p4_sy;
        assign previous_equal       = p4_equal;
        assign previous_remainder_c = p4_lo;
        assign previous_hi          = p4_hi;
        assign previous_hi3         = p4_hi3;
      end else begin : g_next_c
        assign previous_swap        = g_step[k-1].g_column.swap;
        assign previous_sx          = g_step[k-1].g_column.sx;
        assign previous_sy          = g_step[k-1].g_column.sy;
        assign previous_equal       = g_step[k-1].g_column.equal;
        assign previous_remainder_c = g_step[k-1].g_column.g_carry_c.remainder_c;
        assign previous_hi          = g_step[k-1].g_column.g_carry_c.hi;
        assign previous_hi3         = g_step[k-1].g_column.g_carry_c.hi3;
      end

      assign minus1_c = {1'b0, previous_remainder_c, 2'b0} - {3'b0, previous_hi};
      assign minus2_c = {1'b0, previous_remainder_c, 2'b0} - {2'b0, previous_hi, 1'b0};
      assign minus3_c = {1'b0, previous_remainder_c, 2'b0} - {2'b0, previous_hi3};

      assign digit_c[1] = ~minus2_c[18];
      assign digit_c[0] = ~minus3_c[18] | (minus2_c[18] & ~minus1_c[18]);

      if (k == 0) begin : g_t_first
        always_ff @(posedge stage_clk) begin
          t <= digit_c;
        end
      end else begin : g_t_next
        always_ff @(posedge stage_clk) begin
          t <= {g_step[k-1].g_column.t, digit_c};
        end
      end

      always_ff @(posedge stage_clk) begin
        swap  <= previous_swap;
        sx    <= previous_sx;
        sy    <= previous_sy;
        equal <= previous_equal;
      end

      if (k < COLUMN_STEPS - 1) begin : g_carry_c
        logic [15:0] remainder_c;
        logic [15:0] hi;
        logic [16:0] hi3;

        always_ff @(posedge stage_clk) begin
          case (digit_c)
            2'd3:    remainder_c <= minus3_c[15:0];
            2'd2:    remainder_c <= minus2_c[15:0];
            2'd1:    remainder_c <= minus1_c[15:0];
            default: remainder_c <= {previous_remainder_c[13:0], 2'b0};
          endcase
          hi  <= previous_hi;
          hi3 <= previous_hi3;
        end
      end
    end else begin : g_column_map
      logic [6:0] col;

      if (k == COLUMN_STEPS) begin : g_map
        // Column from the octant and the count of tangent boundaries at or below t
        logic [10:0] t_full;
        logic [3:0]  boundaries;
        logic [1:0]  quadrant;
        logic [4:0]  position;
        logic        mirror;

        assign t_full = g_step[k-1].g_column.equal ? 11'd1024 : {1'b0, g_step[k-1].g_column.t};

        always_comb begin
          boundaries = '0;
          for (int b = 1; b <= 15; b++) begin
            boundaries = boundaries + {3'b0, t_full >= TANGENT[b]};
          end
        end

        assign quadrant = {g_step[k-1].g_column.sy, g_step[k-1].g_column.sx ^ g_step[k-1].g_column.sy};
        assign mirror   = g_step[k-1].g_column.swap ^ quadrant[0];
        assign position = mirror ? 5'd31 - {1'b0, boundaries} : {1'b0, boundaries};

        always_ff @(posedge stage_clk) begin
          col <= {quadrant, position};
        end
      end else begin : g_carry_col
        always_ff @(posedge stage_clk) begin
          col <= g_step[k-1].g_column_map.col;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // P15 ELEVATION AND RING COMPARES
  // ---------------------------------------------------------------------------

  localparam int LAST = STEPS - 1;

  logic [19:0]        ratio;
  logic signed [20:0] elevation;
  logic               p15_valid;
  logic               p15_last;
  logic               p15_keep;
  logic               p15_flat;
  logic               p15_below;
  logic               p15_above;
  logic [63:1]        p15_at_or_above;   // L[i] <= E
  logic [9:0]         p15_id;
  logic [15:0]        p15_key;
  logic [6:0]         p15_col;
  logic               p15_clk;

  assign ratio     = g_step[LAST].saturate ? 20'hFFFFF : g_step[LAST].quotient;
  assign elevation = g_step[LAST].negative ? -$signed({1'b0, ratio}) : $signed({1'b0, ratio});

  always_ff @(posedge clk) begin
    if (rst) begin
      p15_valid <= 1'b0;
    end else begin
      p15_valid <= g_step[LAST].valid;
    end
  end

  clock_gate u_p15_gate (
    .clk         (clk),
    .enable      (g_step[LAST].valid),
    .test_enable (dft_scan_en),
    .gated_clk   (p15_clk)
  );

  always_ff @(posedge p15_clk) begin
    p15_last  <= g_step[LAST].last;
    p15_keep  <= g_step[LAST].keep;
    p15_flat  <= g_step[LAST].flat;
    p15_id    <= g_step[LAST].id;
    p15_key   <= g_step[LAST].key;
    p15_col   <= g_step[LAST].g_column_map.col;
    p15_below <= elevation < $signed(ring_lower[20:0]);
    p15_above <= elevation >= $signed(ring_top);
  end

  for (genvar i = 1; i < 64; i++) begin : g_compare
    always_ff @(posedge p15_clk) begin
      p15_at_or_above[i] <= $signed(ring_lower[21*i +: 21]) <= elevation;
    end
  end

  // ---------------------------------------------------------------------------
  // P16 ROW SEARCH
  // ---------------------------------------------------------------------------

  // The six steps of the binary search pick compare results, so the row is the same
  // as stepping through the table also when it is not ascending.
  logic       row5;
  logic       row4;
  logic       row3;
  logic       row2;
  logic       row1;
  logic       row0;
  logic [5:0] row;
  logic       outside;

  assign row5 = p15_at_or_above[32];
  assign row4 = p15_at_or_above[{row5, 5'b10000}];
  assign row3 = p15_at_or_above[{row5, row4, 4'b1000}];
  assign row2 = p15_at_or_above[{row5, row4, row3, 3'b100}];
  assign row1 = p15_at_or_above[{row5, row4, row3, row2, 2'b10}];
  assign row0 = p15_at_or_above[{row5, row4, row3, row2, row1, 1'b1}];
  assign row  = {row5, row4, row3, row2, row1, row0};

  assign outside = p15_flat | p15_below | p15_above;

  logic p16_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      proj_valid  <= 1'b0;
      proj_render <= 1'b0;
      proj_last   <= 1'b0;
    end else begin
      proj_valid  <= p15_valid;
      proj_render <= p15_valid & p15_keep & ~outside;
      proj_last   <= p15_valid & p15_last;
    end
  end

  clock_gate u_p16_gate (
    .clk         (clk),
    .enable      (p15_valid),
    .test_enable (dft_scan_en),
    .gated_clk   (p16_clk)
  );

  always_ff @(posedge p16_clk) begin
    proj_addr <= {row, p15_col[6:2]};
    proj_bank <= row[1:0] + p15_col[1:0];
    proj_key  <= p15_key;
    proj_id   <= p15_id;
  end

endmodule
