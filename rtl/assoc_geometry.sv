// Pixel against surfel geometry: difference, gates and residual.
module assoc_geometry (
  input  logic        clk,
  input  logic        rst,
  input  logic        dft_scan_en,

  input  logic        a3_valid,
  input  logic        a3_skipped,
  input  logic        a3_framing,
  input  logic        a3_hit,
  input  logic        a3_last,
  input  logic [12:0] a3_index,
  input  logic [9:0]  a3_surfel_id,
  input  logic [7:0]  a3_tile,
  input  logic [47:0] a3_vertex,
  input  logic [35:0] a3_normal,
  input  logic [38:0] a3_negated_normal,  // -n_p, formed in A3
  input  logic [83:0] a3_surfel,

  input  logic [11:0] cfg_normal_cos,
  input  logic [31:0] cfg_dist_sq,

  output logic        a8_valid,
  output logic        a8_skipped,
  output logic        a8_framing,
  output logic        a8_hit,
  output logic        a8_last,
  output logic [12:0] a8_index,
  output logic [9:0]  a8_surfel_id,
  output logic [7:0]  a8_tile,
  output logic        a8_normal_pass,
  output logic [47:0] a8_distance_high,  // DIST_SQ - |d|^2 as the sum of two rows, bits [35:12] of each
  output logic        a8_distance_carry, // carry into bit 12 of their sum
  output logic [15:0] a8_residual,     // signed, LSB 1/256 m
  output logic [15:0] a8_magnitude,    // |residual|, up to 32768
  output logic [47:0] a8_vertex,       // p, for the cross product
  output logic [35:0] a8_surfel_normal // J_3..J_5
);

  // INPUT FIELDS

  logic signed [15:0] vertex [3];
  logic signed [15:0] surfel_position [3];
  logic signed [11:0] pixel_normal [3];
  logic signed [12:0] negated_normal [3];
  logic signed [11:0] surfel_normal [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      vertex[i] = a3_vertex[16*i +: 16];
      surfel_position[i] = a3_surfel[16*i +: 16];
      pixel_normal[i] = a3_normal[12*i +: 12];
      negated_normal[i] = a3_negated_normal[13*i +: 13];
      surfel_normal[i] = a3_surfel[48 + 12*i +: 12];
    end
  end

  // CARRY-SAVE ADDITION

  // Rows are added modulo 2^36 in carry-save form, and each user keeps only
  // the low bits that its result needs.
  localparam int Rows = 64;
  localparam int Width = 36;

  typedef logic [Rows-1:0][Width-1:0] rows_t;

  // Three rows into two per level, until at most target rows remain
  function automatic rows_t carry_save(input rows_t rows, input int count, input int target);
    rows_t next;
    int n;
    int m;
    n = count;
    for (int level = 0; level < 10; level++) begin
      if (n > target) begin
        next = '0;
        m = 0;
        for (int g = 0; g < Rows / 3; g++) begin
          if (3 * g + 2 < n) begin
            next[m] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
            next[m+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
            m = m + 2;
          end
        end
        for (int r = 0; r < Rows; r++) begin
          if (r >= n - n % 3 && r < n) begin
            next[m] = rows[r];
            m = m + 1;
          end
        end
        rows = next;
        n = m;
      end
    end
    carry_save = rows;
  endfunction

  // Radix-4 Booth digit of multiplier bits {2j+1, 2j, 2j-1}, as selects of
  // {-2x, -x, +2x, +x}
  function automatic logic [3:0] booth_select(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth_select = {two & bits[2], one & bits[2], two & ~bits[2], one & ~bits[2]};
  endfunction

  function automatic logic [3:0] normal_digit(input logic [11:0] value, input int j);
    logic [12:0] extended;
    extended = {value, 1'b0};
    normal_digit = booth_select(extended[2*j +: 3]);
  endfunction

  function automatic logic [3:0] difference_digit(input logic [16:0] value, input int j);
    logic [18:0] extended;
    extended = {value[16], value, 1'b0};
    difference_digit = booth_select(extended[2*j +: 3]);
  endfunction

  // A Booth row of a w-bit product placed at bit 2j, without its sign
  // extension. The sign bit is flipped and 2^(w-1+2j) is taken off in a
  // constant.
  function automatic logic [Width-1:0] compact_row(input logic [Width-1:0] row, input int width, input int shift);
    compact_row = ((row & ((Width'(1) << width) - Width'(1))) ^ (Width'(1) << (width - 1))) << shift;
  endfunction

  function automatic logic [Width-1:0] sign_constant(input int width, input int digits);
    sign_constant = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < digits; j++) begin
        sign_constant = sign_constant - (Width'(1) << (width - 1 + 2*j));
      end
    end
  endfunction

  localparam logic [Width-1:0] NormalConstant = sign_constant(14, 6);
  localparam logic [Width-1:0] ResidualConstant = sign_constant(18, 6);
  localparam logic [Width-1:0] DistanceConstant = sign_constant(18, 9);

  // Partial product of a Booth digit, from x and -x
  function automatic logic [Width-1:0] booth_row(input logic [3:0] select, input logic [Width-1:0] positive,
                                                 input logic [Width-1:0] negative);
    booth_row = ({Width{select[0]}} & positive) | ({Width{select[1]}} & (positive << 1))
              | ({Width{select[2]}} & negative) | ({Width{select[3]}} & (negative << 1));
  endfunction

  // THRESHOLD COPIES

  // Thresholds change only between tiles, so a copy one cycle late changes no result.
  // The copies also carry the sign constants of the rows that they join.
  logic [25:0] normal_limit_local;   // -NORMAL_COS x 2048
  logic [35:0] dist_sq_local;

  always_ff @(posedge clk) begin
    normal_limit_local <= 26'(-(26'($signed(cfg_normal_cos)) <<< 11)) + NormalConstant[25:0];
    dist_sq_local <= {4'd0, cfg_dist_sq} + DistanceConstant;
  end

  // CLOCK GATES

  logic a4_flag_clk;
  logic a4_data_clk;
  logic a5_flag_clk;
  logic a5_data_clk;
  logic a6_flag_clk;
  logic a6_data_clk;
  logic a7_flag_clk;
  logic a7_data_clk;
  logic a8_flag_clk;
  logic a8_data_clk;

  logic a4_valid;
  logic a5_valid;
  logic a6_valid;
  logic a7_valid;
  logic a4_hit;
  logic a5_hit;
  logic a6_hit;
  logic a7_hit;

  clock_gate u_gate_a4_flag (.clk(clk), .enable(a3_valid), .test_enable(dft_scan_en), .gated_clk(a4_flag_clk));
  clock_gate u_gate_a4_data (.clk(clk), .enable(a3_valid & a3_hit & ~a3_skipped), .test_enable(dft_scan_en), .gated_clk(a4_data_clk));
  clock_gate u_gate_a5_flag (.clk(clk), .enable(a4_valid), .test_enable(dft_scan_en), .gated_clk(a5_flag_clk));
  clock_gate u_gate_a5_data (.clk(clk), .enable(a4_valid & a4_hit), .test_enable(dft_scan_en), .gated_clk(a5_data_clk));
  clock_gate u_gate_a6_flag (.clk(clk), .enable(a5_valid), .test_enable(dft_scan_en), .gated_clk(a6_flag_clk));
  clock_gate u_gate_a6_data (.clk(clk), .enable(a5_valid & a5_hit), .test_enable(dft_scan_en), .gated_clk(a6_data_clk));
  clock_gate u_gate_a7_flag (.clk(clk), .enable(a6_valid), .test_enable(dft_scan_en), .gated_clk(a7_flag_clk));
  clock_gate u_gate_a7_data (.clk(clk), .enable(a6_valid & a6_hit), .test_enable(dft_scan_en), .gated_clk(a7_data_clk));
  clock_gate u_gate_a8_flag (.clk(clk), .enable(a7_valid), .test_enable(dft_scan_en), .gated_clk(a8_flag_clk));
  clock_gate u_gate_a8_data (.clk(clk), .enable(a7_valid & a7_hit), .test_enable(dft_scan_en), .gated_clk(a8_data_clk));

  // VALID CHAIN

  always_ff @(posedge clk) begin
    if (rst) begin
      a4_valid <= 1'b0;
      a5_valid <= 1'b0;
      a6_valid <= 1'b0;
      a7_valid <= 1'b0;
      a8_valid <= 1'b0;
    end else begin
      a4_valid <= a3_valid;
      a5_valid <= a4_valid;
      a6_valid <= a5_valid;
      a7_valid <= a6_valid;
      a8_valid <= a7_valid;
    end
  end

  // PIXEL FIELDS

  // {skipped, framing, last, index, surfel ID, tile}
  logic [33:0] a4_fields;
  logic [33:0] a5_fields;
  logic [33:0] a6_fields;
  logic [33:0] a7_fields;
  logic [33:0] a8_fields;

  always_ff @(posedge a4_flag_clk) begin
    a4_fields <= {a3_skipped, a3_framing, a3_last, a3_index, a3_surfel_id, a3_tile};
    a4_hit <= a3_hit & ~a3_skipped;
  end

  always_ff @(posedge a5_flag_clk) begin
    a5_fields <= a4_fields;
    a5_hit <= a4_hit;
  end

  always_ff @(posedge a6_flag_clk) begin
    a6_fields <= a5_fields;
    a6_hit <= a5_hit;
  end

  always_ff @(posedge a7_flag_clk) begin
    a7_fields <= a6_fields;
    a7_hit <= a6_hit;
  end

  always_ff @(posedge a8_flag_clk) begin
    a8_fields <= a7_fields;
    a8_hit <= a7_hit;
  end

  assign {a8_skipped, a8_framing, a8_last, a8_index, a8_surfel_id, a8_tile} = a8_fields;

  // A4 DIFFERENCE, BOOTH DIGITS OF NQ

  logic signed [16:0] a4_difference [3];     // d = p - q
  logic signed [11:0] a4_pixel_normal [3];
  logic signed [12:0] a4_negated_normal [3];
  logic        [3:0]  a4_digit [3][6];       // Booth digits of nq
  logic        [3:0]  a4_normal_digit [3][6];   // copy for the normal dot, to halve the loads
  logic signed [11:0] a4_surfel_normal [3];
  logic signed [15:0] a4_vertex [3];

  always_ff @(posedge a4_data_clk) begin
    for (int i = 0; i < 3; i++) begin
      a4_difference[i] <= 17'(vertex[i]) - 17'(surfel_position[i]);
      a4_pixel_normal[i] <= pixel_normal[i];
      a4_negated_normal[i] <= negated_normal[i];
      for (int j = 0; j < 6; j++) begin
        a4_digit[i][j] <= normal_digit(surfel_normal[i], j);
        a4_normal_digit[i][j] <= normal_digit(surfel_normal[i], j);
      end
      a4_surfel_normal[i] <= surfel_normal[i];
      a4_vertex[i] <= vertex[i];
    end
  end

  // A5 RESIDUAL AND NORMAL DOT ROWS, BOOTH DIGITS OF D, -D

  // A residual row of a negative digit takes the complement of d or 2d, and
  // the 1 that completes it goes into the free bit 2j of row j + 1. The last
  // digit's three ones are added as two bits at bit 10 of the constant row,
  // whose bits under 17 are free.
  function automatic logic [Width-1:0] complement_row(input logic [3:0] select, input logic [Width-1:0] multiplicand);
    complement_row = ({Width{select[0]}} & multiplicand) | ({Width{select[1]}} & (multiplicand << 1))
                   | ({Width{select[2]}} & ~multiplicand) | ({Width{select[3]}} & ~(multiplicand << 1));
  endfunction

  logic [2:0] last_correction;

  rows_t residual_rows;
  rows_t residual_reduced;
  rows_t normal_rows;
  rows_t normal_reduced;

  always_comb begin
    residual_rows = '0;
    normal_rows = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 6; j++) begin
        residual_rows[6*i + j] = residual_rows[6*i + j] | compact_row(complement_row(a4_digit[i][j], Width'(a4_difference[i])), 18, 2*j);
        if (j < 5) begin
          residual_rows[6*i + j + 1][2*j] = a4_digit[i][j][2] | a4_digit[i][j][3];
        end
        normal_rows[6*i + j] = compact_row(booth_row(a4_normal_digit[i][j], Width'(a4_pixel_normal[i]), Width'(a4_negated_normal[i])), 14, 2*j);
      end
      last_correction[i] = a4_digit[i][5][2] | a4_digit[i][5][3];
    end
    residual_rows[18] = ResidualConstant
      | (Width'(^last_correction) << 10)
      | (Width'((last_correction[0] & last_correction[1]) | (last_correction[0] & last_correction[2])
                | (last_correction[1] & last_correction[2])) << 11);
    // The normal gate passes when n_p . nq less the limit is not negative
    normal_rows[18] = Width'(normal_limit_local);
    residual_reduced = carry_save(residual_rows, 19, 9);
    normal_reduced = carry_save(normal_rows, 19, 9);
  end

  logic        [31:0] a5_residual_rows [9];
  logic        [25:0] a5_normal_rows [9];
  logic signed [16:0] a5_difference [3];
  logic signed [16:0] a5_negated [3];
  logic        [3:0]  a5_distance_digit [3][9];   // Booth digits of d
  logic signed [11:0] a5_surfel_normal [3];
  logic signed [15:0] a5_vertex [3];

  always_ff @(posedge a5_data_clk) begin
    for (int k = 0; k < 9; k++) begin
      a5_residual_rows[k] <= residual_reduced[k][31:0];
    end
    for (int k = 0; k < 9; k++) begin
      a5_normal_rows[k] <= normal_reduced[k][25:0];
    end
    for (int i = 0; i < 3; i++) begin
      a5_difference[i] <= a4_difference[i];
      a5_negated[i] <= -a4_difference[i];
      for (int j = 0; j < 9; j++) begin
        a5_distance_digit[i][j] <= difference_digit(a4_difference[i], j);
      end
      a5_surfel_normal[i] <= a4_surfel_normal[i];
      a5_vertex[i] <= a4_vertex[i];
    end
  end

  // A6 RESIDUAL AND NORMAL ROWS, DISTANCE MARGIN ROWS

  // DIST_SQ less d_x^2 + d_y^2 + d_z^2, each square as d x (-d)
  rows_t residual_rows_a6;
  rows_t residual_reduced_a6;
  rows_t normal_rows_a6;
  rows_t normal_reduced_a6;
  rows_t distance_rows;
  rows_t distance_reduced;

  always_comb begin
    residual_rows_a6 = '0;
    normal_rows_a6 = '0;
    for (int k = 0; k < 9; k++) begin
      residual_rows_a6[k] = Width'(a5_residual_rows[k]);
    end
    for (int k = 0; k < 9; k++) begin
      normal_rows_a6[k] = Width'(a5_normal_rows[k]);
    end
    residual_reduced_a6 = carry_save(residual_rows_a6, 9, 3);
    normal_reduced_a6 = carry_save(normal_rows_a6, 9, 3);

    distance_rows = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 9; j++) begin
        distance_rows[9*i + j] = compact_row(booth_row(a5_distance_digit[i][j], Width'(a5_negated[i]), Width'(a5_difference[i])), 18, 2*j);
      end
    end
    distance_rows[27] = dist_sq_local;
    distance_reduced = carry_save(distance_rows, 28, 13);
  end

  logic [31:0] a6_residual_rows [3];
  logic [25:0] a6_normal_rows [3];
  logic [35:0] a6_distance_rows [13];
  logic signed [11:0] a6_surfel_normal [3];
  logic signed [15:0] a6_vertex [3];

  always_ff @(posedge a6_data_clk) begin
    for (int k = 0; k < 3; k++) begin
      a6_residual_rows[k] <= residual_reduced_a6[k][31:0];
    end
    for (int k = 0; k < 3; k++) begin
      a6_normal_rows[k] <= normal_reduced_a6[k][25:0];
    end
    for (int k = 0; k < 13; k++) begin
      a6_distance_rows[k] <= distance_reduced[k];
    end
    for (int i = 0; i < 3; i++) begin
      a6_surfel_normal[i] <= a5_surfel_normal[i];
      a6_vertex[i] <= a5_vertex[i];
    end
  end

  // A7 RESIDUAL SUM, NORMAL GATE, DISTANCE ROWS

  rows_t distance_rows_a7;
  rows_t distance_reduced_a7;
  rows_t normal_rows_a7;
  rows_t normal_reduced_a7;
  rows_t residual_rows_a7;
  rows_t residual_reduced_a7;
  logic [25:0] normal_margin;

  always_comb begin
    distance_rows_a7 = '0;
    for (int k = 0; k < 13; k++) begin
      distance_rows_a7[k] = a6_distance_rows[k];
    end
    distance_reduced_a7 = carry_save(distance_rows_a7, 13, 4);
    normal_rows_a7 = '0;
    for (int k = 0; k < 3; k++) begin
      normal_rows_a7[k] = Width'(a6_normal_rows[k]);
    end
    normal_reduced_a7 = carry_save(normal_rows_a7, 3, 2);
    normal_margin = normal_reduced_a7[0][25:0] + normal_reduced_a7[1][25:0];
    residual_rows_a7 = '0;
    for (int k = 0; k < 3; k++) begin
      residual_rows_a7[k] = Width'(a6_residual_rows[k]);
    end
    residual_reduced_a7 = carry_save(residual_rows_a7, 3, 2);
  end

  logic signed [31:0] a7_residual_sum;
  logic        [35:0] a7_distance_rows [4];
  logic               a7_normal_pass;
  logic signed [11:0] a7_surfel_normal [3];
  logic signed [15:0] a7_vertex [3];

  always_ff @(posedge a7_data_clk) begin
    a7_residual_sum <= residual_reduced_a7[0][31:0] + residual_reduced_a7[1][31:0];
    for (int k = 0; k < 4; k++) begin
      a7_distance_rows[k] <= distance_reduced_a7[k];
    end
    a7_normal_pass <= ~normal_margin[25];
    for (int i = 0; i < 3; i++) begin
      a7_surfel_normal[i] <= a6_surfel_normal[i];
      a7_vertex[i] <= a6_vertex[i];
    end
  end

  // A8 RESIDUAL SATURATION, DISTANCE ROWS

  // The magnitude of the unsaturated residual is formed beside the
  // saturation test, which then only selects
  logic signed [20:0] residual_shifted;
  logic signed [15:0] residual_low;
  logic        [15:0] low_magnitude;
  logic               above;
  logic               below;
  logic signed [15:0] residual;
  logic        [15:0] magnitude;
  rows_t distance_rows_a8;
  rows_t distance_reduced_a8;
  logic [12:0] distance_low;

  always_comb begin
    residual_shifted = 21'(a7_residual_sum >>> 11);
    residual_low = residual_shifted[15:0];
    low_magnitude = residual_low[15] ? 16'(-residual_low) : residual_low;
    above = ~residual_shifted[20] & (|residual_shifted[19:15]);
    below = residual_shifted[20] & ~(&residual_shifted[19:15]);
    if (above) begin
      residual = 16'sd32767;
      magnitude = 16'd32767;
    end else if (below) begin
      residual = -16'sd32768;
      magnitude = 16'd32768;
    end else begin
      residual = residual_low;
      magnitude = low_magnitude;
    end

    distance_rows_a8 = '0;
    for (int k = 0; k < 4; k++) begin
      distance_rows_a8[k] = a7_distance_rows[k];
    end
    distance_reduced_a8 = carry_save(distance_rows_a8, 4, 2);
    // The sign is finished in A9, from the upper bits and this carry
    distance_low = 13'(distance_reduced_a8[0][11:0]) + 13'(distance_reduced_a8[1][11:0]);
  end

  always_ff @(posedge a8_data_clk) begin
    a8_normal_pass <= a7_normal_pass;
    a8_distance_high <= {distance_reduced_a8[1][35:12], distance_reduced_a8[0][35:12]};
    a8_distance_carry <= distance_low[12];
    a8_residual <= residual;
    a8_magnitude <= magnitude;
    for (int i = 0; i < 3; i++) begin
      a8_vertex[16*i +: 16] <= a7_vertex[i];
      a8_surfel_normal[12*i +: 12] <= a7_surfel_normal[i];
    end
  end

endmodule
