// Huber weight by non-restoring division, and the Jacobian row of the pixel.
module assoc_weight (
  input  logic        clk,
  input  logic        rst,
  input  logic        dft_scan_en,

  input  logic        a8_valid,
  input  logic        a8_skipped,
  input  logic        a8_framing,
  input  logic        a8_hit,
  input  logic        a8_last,
  input  logic [12:0] a8_index,
  input  logic [9:0]  a8_surfel_id,
  input  logic [7:0]  a8_tile,
  input  logic        a8_normal_pass,
  input  logic [47:0] a8_distance_high,
  input  logic        a8_distance_carry,
  input  logic [15:0] a8_residual,
  input  logic [15:0] a8_magnitude,
  input  logic [47:0] a8_vertex,
  input  logic [35:0] a8_surfel_normal,

  input  logic [15:0] cfg_huber_k,

  output logic        a15_valid,
  output logic        a15_skipped,
  output logic        a15_framing,
  output logic        a15_hit,
  output logic        a15_last,
  output logic [12:0] a15_index,
  output logic [9:0]  a15_surfel_id,
  output logic [7:0]  a15_tile,
  output logic        a15_normal_pass,
  output logic        a15_distance_pass,
  output logic        a15_inlier,
  output logic [15:0] a15_residual,
  output logic [7:0]  a15_weight,      // unsigned Q1.7
  output logic [71:0] a15_jacobian     // J_0..J_5, 12 bits each
);

  // One non-restoring step of floor(128 k / |r|). The partial remainder s
  // lies in [-|r|, |r|); the next is 2s - |r| when s is not negative, else
  // 2s + |r|, and its sign gives the quotient bit that a restoring step would.
  function automatic logic [17:0] divide_step(input logic [16:0] partial, input logic [15:0] divisor);
    logic [17:0] doubled;
    doubled = {partial, 1'b0};
    divide_step = partial[16] ? doubled + {2'b00, divisor} : doubled - {2'b00, divisor};
  endfunction

  // CARRY-SAVE ADDITION

  // Rows are added modulo 2^29, enough for the rounded cross product
  localparam int Rows = 32;
  localparam int Width = 29;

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

  // A Booth row of a w-bit product placed at bit 2j, without its sign
  // extension. The sign bit is flipped and 2^(w-1+2j) is taken off in a
  // constant.
  function automatic logic [Width-1:0] compact_row(input logic [Width-1:0] row, input int width, input int shift);
    compact_row = ((row & ((Width'(1) << width) - Width'(1))) ^ (Width'(1) << (width - 1))) << shift;
  endfunction

  // Sign constants of both products and the rounding 2^13
  function automatic logic [Width-1:0] cross_constant();
    cross_constant = Width'(8192);
    for (int j = 0; j < 12; j++) begin
      cross_constant = cross_constant - (Width'(1) << (17 + 2*(j % 6)));
    end
  endfunction

  localparam logic [Width-1:0] CrossConstant = cross_constant();

  // Partial product of a Booth digit. A negative one is the complement of x
  // or 2x, and the 1 that completes it is added at bit 2j elsewhere.
  function automatic logic [Width-1:0] booth_row(input logic [3:0] select, input logic [Width-1:0] multiplicand);
    booth_row = ({Width{select[0]}} & multiplicand) | ({Width{select[1]}} & (multiplicand << 1))
              | ({Width{select[2]}} & ~multiplicand) | ({Width{select[3]}} & ~(multiplicand << 1));
  endfunction

  // THRESHOLD COPY

  // HUBER_K changes only between tiles, so a copy one cycle late changes no result.
  logic [15:0] huber_k_local;

  always_ff @(posedge clk) begin
    huber_k_local <= cfg_huber_k;
  end

  // CLOCK GATES

  logic a9_valid;
  logic a10_valid;
  logic a11_valid;
  logic a12_valid;
  logic a13_valid;
  logic a14_valid;
  logic a9_hit;
  logic a10_hit;
  logic a11_hit;
  logic a12_hit;
  logic a13_hit;
  logic a14_hit;

  logic a9_flag_clk;
  logic a9_data_clk;
  logic a10_flag_clk;
  logic a10_data_clk;
  logic a11_flag_clk;
  logic a11_data_clk;
  logic a12_flag_clk;
  logic a12_data_clk;
  logic a13_flag_clk;
  logic a13_data_clk;
  logic a14_flag_clk;
  logic a14_data_clk;
  logic a15_flag_clk;
  logic a15_data_clk;

  clock_gate u_gate_a9_flag (.clk(clk), .enable(a8_valid), .test_enable(dft_scan_en), .gated_clk(a9_flag_clk));
  clock_gate u_gate_a9_data (.clk(clk), .enable(a8_valid & a8_hit), .test_enable(dft_scan_en), .gated_clk(a9_data_clk));
  clock_gate u_gate_a10_flag (.clk(clk), .enable(a9_valid), .test_enable(dft_scan_en), .gated_clk(a10_flag_clk));
  clock_gate u_gate_a10_data (.clk(clk), .enable(a9_valid & a9_hit), .test_enable(dft_scan_en), .gated_clk(a10_data_clk));
  clock_gate u_gate_a11_flag (.clk(clk), .enable(a10_valid), .test_enable(dft_scan_en), .gated_clk(a11_flag_clk));
  clock_gate u_gate_a11_data (.clk(clk), .enable(a10_valid & a10_hit), .test_enable(dft_scan_en), .gated_clk(a11_data_clk));
  clock_gate u_gate_a12_flag (.clk(clk), .enable(a11_valid), .test_enable(dft_scan_en), .gated_clk(a12_flag_clk));
  clock_gate u_gate_a12_data (.clk(clk), .enable(a11_valid & a11_hit), .test_enable(dft_scan_en), .gated_clk(a12_data_clk));
  clock_gate u_gate_a13_flag (.clk(clk), .enable(a12_valid), .test_enable(dft_scan_en), .gated_clk(a13_flag_clk));
  clock_gate u_gate_a13_data (.clk(clk), .enable(a12_valid & a12_hit), .test_enable(dft_scan_en), .gated_clk(a13_data_clk));
  clock_gate u_gate_a14_flag (.clk(clk), .enable(a13_valid), .test_enable(dft_scan_en), .gated_clk(a14_flag_clk));
  clock_gate u_gate_a14_data (.clk(clk), .enable(a13_valid & a13_hit), .test_enable(dft_scan_en), .gated_clk(a14_data_clk));
  clock_gate u_gate_a15_flag (.clk(clk), .enable(a14_valid), .test_enable(dft_scan_en), .gated_clk(a15_flag_clk));
  clock_gate u_gate_a15_data (.clk(clk), .enable(a14_valid & a14_hit), .test_enable(dft_scan_en), .gated_clk(a15_data_clk));

  // VALID CHAIN

  always_ff @(posedge clk) begin
    if (rst) begin
      a9_valid <= 1'b0;
      a10_valid <= 1'b0;
      a11_valid <= 1'b0;
      a12_valid <= 1'b0;
      a13_valid <= 1'b0;
      a14_valid <= 1'b0;
      a15_valid <= 1'b0;
    end else begin
      a9_valid <= a8_valid;
      a10_valid <= a9_valid;
      a11_valid <= a10_valid;
      a12_valid <= a11_valid;
      a13_valid <= a12_valid;
      a14_valid <= a13_valid;
      a15_valid <= a14_valid;
    end
  end

  // PIXEL FIELDS

  // {skipped, framing, last, index, surfel ID, tile}
  logic [33:0] a9_fields;
  logic [33:0] a10_fields;
  logic [33:0] a11_fields;
  logic [33:0] a12_fields;
  logic [33:0] a13_fields;
  logic [33:0] a14_fields;
  logic [33:0] a15_fields;

  always_ff @(posedge a9_flag_clk) begin
    a9_fields <= {a8_skipped, a8_framing, a8_last, a8_index, a8_surfel_id, a8_tile};
    a9_hit <= a8_hit;
  end

  always_ff @(posedge a10_flag_clk) begin
    a10_fields <= a9_fields;
    a10_hit <= a9_hit;
  end

  always_ff @(posedge a11_flag_clk) begin
    a11_fields <= a10_fields;
    a11_hit <= a10_hit;
  end

  always_ff @(posedge a12_flag_clk) begin
    a12_fields <= a11_fields;
    a12_hit <= a11_hit;
  end

  always_ff @(posedge a13_flag_clk) begin
    a13_fields <= a12_fields;
    a13_hit <= a12_hit;
  end

  always_ff @(posedge a14_flag_clk) begin
    a14_fields <= a13_fields;
    a14_hit <= a13_hit;
  end

  always_ff @(posedge a15_flag_clk) begin
    a15_fields <= a14_fields;
    a15_hit <= a14_hit;
  end

  assign {a15_skipped, a15_framing, a15_last, a15_index, a15_surfel_id, a15_tile} = a15_fields;

  // PIXEL RESULTS

  // {inlier, normal pass, distance pass, residual}, carried while the divider runs
  logic [18:0] a9_result;
  logic [18:0] a10_result;
  logic [18:0] a11_result;
  logic [18:0] a12_result;
  logic [18:0] a13_result;
  logic [18:0] a14_result;
  logic [47:0] a9_vertex;
  logic [47:0] a10_vertex;
  logic [35:0] a9_surfel_normal;
  logic [35:0] a10_surfel_normal;
  logic [35:0] a11_surfel_normal;
  logic [35:0] a12_surfel_normal;
  logic [35:0] a13_surfel_normal;
  logic [35:0] a14_surfel_normal;

  // Sign of DIST_SQ - |d|^2, from the upper bits of its two rows
  logic [23:0] distance_margin;
  logic        distance_pass;

  always_comb begin
    distance_margin = a8_distance_high[23:0] + a8_distance_high[47:24] + 24'(a8_distance_carry);
    distance_pass = ~distance_margin[23];
  end

  always_ff @(posedge a9_data_clk) begin
    a9_result <= {a8_normal_pass & distance_pass, a8_normal_pass, distance_pass, a8_residual};
    a9_vertex <= a8_vertex;
    a9_surfel_normal <= a8_surfel_normal;
  end

  always_ff @(posedge a10_data_clk) begin
    a10_result <= a9_result;
    a10_vertex <= a9_vertex;
    a10_surfel_normal <= a9_surfel_normal;
  end

  always_ff @(posedge a11_data_clk) begin
    a11_result <= a10_result;
    a11_surfel_normal <= a10_surfel_normal;
  end

  always_ff @(posedge a12_data_clk) begin
    a12_result <= a11_result;
    a12_surfel_normal <= a11_surfel_normal;
  end

  always_ff @(posedge a13_data_clk) begin
    a13_result <= a12_result;
    a13_surfel_normal <= a12_surfel_normal;
  end

  always_ff @(posedge a14_data_clk) begin
    a14_result <= a13_result;
    a14_surfel_normal <= a13_surfel_normal;
  end


  always_ff @(posedge a15_data_clk) begin
    a15_normal_pass <= a14_result[17];
    a15_distance_pass <= a14_result[16];
    a15_residual <= a14_result[15:0];
  end

  // DIVIDER, ONE STEP PER STAGE FROM A9 TO A15

  logic [17:0] step1;
  logic [17:0] step2;
  logic [17:0] step3;
  logic [17:0] step4;
  logic [17:0] step5;
  logic [17:0] step6;
  logic [17:0] step7;

  logic        a9_small;
  logic [15:0] a9_divisor;
  logic [16:0] a9_partial;
  logic        a9_quotient;
  logic        a10_small;
  logic [15:0] a10_divisor;
  logic [16:0] a10_partial;
  logic [1:0]  a10_quotient;
  logic        a11_small;
  logic [15:0] a11_divisor;
  logic [16:0] a11_partial;
  logic [2:0]  a11_quotient;
  logic        a12_small;
  logic [15:0] a12_divisor;
  logic [16:0] a12_partial;
  logic [3:0]  a12_quotient;
  logic        a13_small;
  logic [15:0] a13_divisor;
  logic [16:0] a13_partial;
  logic [4:0]  a13_quotient;
  logic        a14_small;
  logic [15:0] a14_divisor;
  logic [16:0] a14_partial;
  logic [5:0]  a14_quotient;

  // The first step starts from k, which is not negative
  always_comb begin
    step1 = divide_step({1'b0, huber_k_local}, a8_magnitude);
    step2 = divide_step(a9_partial, a9_divisor);
    step3 = divide_step(a10_partial, a10_divisor);
    step4 = divide_step(a11_partial, a11_divisor);
    step5 = divide_step(a12_partial, a12_divisor);
    step6 = divide_step(a13_partial, a13_divisor);
    step7 = divide_step(a14_partial, a14_divisor);
  end

  always_ff @(posedge a9_data_clk) begin
    a9_small <= {1'b0, a8_magnitude} <= {1'b0, huber_k_local};
    a9_divisor <= a8_magnitude;
    a9_partial <= step1[16:0];
    a9_quotient <= ~step1[17];
  end

  always_ff @(posedge a10_data_clk) begin
    a10_small <= a9_small;
    a10_divisor <= a9_divisor;
    a10_partial <= step2[16:0];
    a10_quotient <= {a9_quotient, ~step2[17]};
  end

  always_ff @(posedge a11_data_clk) begin
    a11_small <= a10_small;
    a11_divisor <= a10_divisor;
    a11_partial <= step3[16:0];
    a11_quotient <= {a10_quotient, ~step3[17]};
  end

  always_ff @(posedge a12_data_clk) begin
    a12_small <= a11_small;
    a12_divisor <= a11_divisor;
    a12_partial <= step4[16:0];
    a12_quotient <= {a11_quotient, ~step4[17]};
  end

  always_ff @(posedge a13_data_clk) begin
    a13_small <= a12_small;
    a13_divisor <= a12_divisor;
    a13_partial <= step5[16:0];
    a13_quotient <= {a12_quotient, ~step5[17]};
  end

  always_ff @(posedge a14_data_clk) begin
    a14_small <= a13_small;
    a14_divisor <= a13_divisor;
    a14_partial <= step6[16:0];
    a14_quotient <= {a13_quotient, ~step6[17]};
  end

  // The last step needs only the sign. Inlier and weight sit in the flag
  // group, so a pixel without a hit never sees a stale weight.
  always_ff @(posedge a15_flag_clk) begin
    a15_inlier <= a14_hit & a14_result[18];
    if (!(a14_hit & a14_result[18])) begin
      a15_weight <= 8'd0;
    end else if (a14_small) begin
      a15_weight <= 8'd128;
    end else begin
      a15_weight <= {1'b0, a14_quotient, ~step7[17]};
    end
  end

  // CROSS PRODUCT FROM A11 TO A15

  // c_x = p_y nq_z - p_z nq_y and so on, from Booth digits of nq. The
  // subtracted product takes every digit negated.
  localparam int CrossVertex [6] = '{1, 2, 2, 0, 0, 1};
  localparam int CrossNormal [6] = '{2, 1, 0, 2, 1, 0};

  logic [3:0]         a11_digit [3][6];
  logic signed [15:0] a11_cross_vertex [3][2];   // p_a and p_c of each component, copied to halve the loads

  always_ff @(posedge a11_data_clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 6; j++) begin
        a11_digit[i][j] <= normal_digit(a10_surfel_normal[12*i +: 12], j);
      end
    end
    for (int c = 0; c < 3; c++) begin
      a11_cross_vertex[c][0] <= a10_vertex[16*CrossVertex[2*c] +: 16];
      a11_cross_vertex[c][1] <= a10_vertex[16*CrossVertex[2*c+1] +: 16];
    end
  end

  // Rows of p_a nq_b and -p_c nq_d. The correction of digit j goes into the
  // free bit 2j of row j + 1, and the last two, with the sign constant and
  // the rounding 2^13, into the last row.
  rows_t cross_rows [3];
  rows_t cross_reduced [3];
  logic [3:0] added;
  logic [3:0] subtracted;
  logic [5:0] added_correction;
  logic [5:0] subtracted_correction;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      cross_rows[c] = '0;
      for (int j = 0; j < 6; j++) begin
        added = a11_digit[CrossNormal[2*c]][j];
        subtracted = {a11_digit[CrossNormal[2*c+1]][j][1:0], a11_digit[CrossNormal[2*c+1]][j][3:2]};
        cross_rows[c][j] = cross_rows[c][j] | compact_row(booth_row(added, Width'(a11_cross_vertex[c][0])), 18, 2*j);
        cross_rows[c][6 + j] = cross_rows[c][6 + j] | compact_row(booth_row(subtracted, Width'(a11_cross_vertex[c][1])), 18, 2*j);
        added_correction[j] = added[2] | added[3];
        subtracted_correction[j] = subtracted[2] | subtracted[3];
        if (j < 5) begin
          cross_rows[c][j + 1][2*j] = added_correction[j];
          cross_rows[c][7 + j][2*j] = subtracted_correction[j];
        end
      end
      cross_rows[c][12] = CrossConstant | Width'({added_correction[5] & subtracted_correction[5], added_correction[5] ^ subtracted_correction[5]}) << 10;
      cross_reduced[c] = carry_save(cross_rows[c], 13, 6);
    end
  end

  logic [28:0] a12_cross_rows [3][6];
  logic [28:0] a13_cross_rows [3][2];
  logic signed [14:0] a14_cross_rounded [3];

  always_ff @(posedge a12_data_clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 6; k++) begin
        a12_cross_rows[c][k] <= cross_reduced[c][k];
      end
    end
  end

  rows_t cross_rows_a13 [3];
  rows_t cross_reduced_a13 [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      cross_rows_a13[c] = '0;
      for (int k = 0; k < 6; k++) begin
        cross_rows_a13[c][k] = a12_cross_rows[c][k];
      end
      cross_reduced_a13[c] = carry_save(cross_rows_a13[c], 6, 2);
    end
  end

  always_ff @(posedge a13_data_clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 2; k++) begin
        a13_cross_rows[c][k] <= cross_reduced_a13[c][k];
      end
    end
  end

  // Rounded half up: (c + 2^13) >>> 14
  logic signed [28:0] cross_sum [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      cross_sum[c] = a13_cross_rows[c][0] + a13_cross_rows[c][1];
    end
  end

  always_ff @(posedge a14_data_clk) begin
    for (int c = 0; c < 3; c++) begin
      a14_cross_rounded[c] <= 15'(cross_sum[c] >>> 14);
    end
  end

  always_ff @(posedge a15_data_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (a14_cross_rounded[c] > 15'sd2047) begin
        a15_jacobian[12*c +: 12] <= 12'h7FF;
      end else if (a14_cross_rounded[c] < -15'sd2048) begin
        a15_jacobian[12*c +: 12] <= 12'h800;
      end else begin
        a15_jacobian[12*c +: 12] <= 12'(a14_cross_rounded[c]);
      end
    end
    a15_jacobian[71:36] <= a14_surfel_normal;
  end

endmodule
