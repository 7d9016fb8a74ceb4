// Reference model of saluzzo_icp at its ports and registers, for the testbench.
`timescale 1ns/1ps
package saluzzo_model_pkg;

  // SIZES AND TIMING
  localparam int ROWS = 64;
  localparam int COLUMNS = 128;
  localparam int PIXELS = 8192;
  localparam int TILE_SURFELS = 1024;
  localparam int TERMS = 28;
  localparam int SWEEP_CYCLES = 2048;
  localparam int RENDER_LIMIT_CYCLES = 1365;
  localparam int PAIR_LATENCY = 16;     // input register to output register

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_NORMAL_COS = 8'h02;
  localparam logic [7:0] ADDR_DIST_SQ = 8'h03;
  localparam logic [7:0] ADDR_HUBER_K = 8'h04;
  localparam logic [7:0] ADDR_RING_TOP = 8'h05;
  localparam logic [7:0] ADDR_CONFLICTS = 8'h08;
  localparam logic [7:0] ADDR_DROPPED = 8'h09;
  localparam logic [7:0] ADDR_EARLY = 8'h0A;
  localparam logic [7:0] ADDR_FRAMING = 8'h0B;
  localparam logic [7:0] ADDR_SPACING = 8'h0C;
  localparam logic [7:0] ADDR_RING = 8'h40;
  localparam logic [7:0] ADDR_RESULT = 8'h80;
  localparam logic [7:0] ADDR_RESULT_INLIERS = 8'hB8;
  localparam logic [7:0] ADDR_RESULT_TILE = 8'hB9;

  localparam logic [31:0] ID_UPPER = 32'h5A1C_0100;
  localparam int NORMAL_COS_RESET = 'h6EE;
  localparam longint DIST_SQ_RESET = 'h0001_0000;
  localparam int HUBER_K_RESET = 'h0020;
  localparam int RING_TOP_RESET = 'h0F_FFFF;

  localparam longint ACC_MAX = (64'sd1 <<< 39) - 1;
  localparam longint ACC_MIN = -(64'sd1 <<< 39);

  // Boundary tangents round(1024 tan(k pi / 64)), k = 1..15
  localparam int TANGENT [15] = '{50, 101, 152, 204, 256, 311, 366, 424, 484, 547, 614, 684, 759, 840, 928};

  typedef enum int {
    PHASE_SWEEP = 0,
    PHASE_RENDER = 1,
    PHASE_ASSOCIATE = 2
  } phase_t;

  typedef struct {
    int key;
    int column;
    int row;
    int elevation;
    bit outside;
  } projection_t;

  // CONFIGURATION
  int assoc_interval = 2;
  int normal_cos;                       // signed Q1.11
  longint dist_sq;
  int huber_k;
  int ring_top;                         // signed 21 bits
  int ring_edge [ROWS];                 // signed 21 bits

  // SURFEL STORE AND INDEX IMAGE
  int surfel_q [TILE_SURFELS][3];
  int surfel_n [TILE_SURFELS][3];
  bit image_valid [PIXELS];
  int image_key [PIXELS];
  int image_id [PIXELS];

  // TILE STATE
  phase_t phase;
  int surfels_taken;
  bit last_taken;
  int rendered_surfels;
  bit tile_started;
  int pixel_index;
  bit pixel_seen;
  longint last_pixel_cycle;

  // ACCUMULATION AND RESULTS
  longint accumulator [TERMS];
  int inliers;
  longint result [TERMS];
  int result_inliers;
  int result_tile;
  bit results_ready;
  bit overrun;
  bit reset_seen;
  int tile_counter;

  // COUNTERS
  int dropped_count;
  int early_count;
  int framing_count;
  int spacing_count;

  // HELPERS
  function automatic longint sign_extend(longint value, int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field[bits - 1]) begin
      field = field - (64'sd1 <<< bits);
    end
    return field;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // RESETS
  function automatic void config_reset();
    normal_cos = int'(sign_extend(NORMAL_COS_RESET, 12));
    dist_sq = DIST_SQ_RESET;
    huber_k = HUBER_K_RESET;
    ring_top = RING_TOP_RESET;
    for (int r = 0; r < ROWS; r++) begin
      ring_edge[r] = 0;
    end
  endfunction

  function automatic void core_reset();
    for (int i = 0; i < PIXELS; i++) begin
      image_valid[i] = 1'b0;
      image_key[i] = 0;
      image_id[i] = 0;
    end
    for (int t = 0; t < TERMS; t++) begin
      accumulator[t] = 0;
      result[t] = 0;
    end
    inliers = 0;
    result_inliers = 0;
    result_tile = 0;
    results_ready = 1'b0;
    overrun = 1'b0;
    reset_seen = 1'b1;
    tile_counter = 0;
    dropped_count = 0;
    early_count = 0;
    framing_count = 0;
    spacing_count = 0;
    phase = PHASE_SWEEP;
    surfels_taken = 0;
    last_taken = 1'b0;
    rendered_surfels = 0;
    tile_started = 1'b0;
    pixel_index = 0;
    pixel_seen = 1'b0;
    last_pixel_cycle = 0;
  endfunction

  // PROJECTION
  function automatic projection_t project(logic [127:0] word);
    projection_t p;
    longint qx;
    longint qy;
    longint qz;
    longint squares;
    longint ax;
    longint ay;
    longint lo;
    longint hi;
    longint t;
    longint horizontal;
    longint vertical;
    longint ratio;
    bit swap;
    int count;
    int quadrant;
    int octant_column;
    int row;

    qx = sign_extend(longint'(word[15:0]), 16);
    qy = sign_extend(longint'(word[31:16]), 16);
    qz = sign_extend(longint'(word[47:32]), 16);

    // range key
    squares = qx * qx + qy * qy + qz * qz;
    p.key = ((squares >> 12) > 65535) ? 65535 : int'(squares >> 12);

    // azimuth column
    ax = magnitude(qx);
    ay = magnitude(qy);
    swap = (ay > ax);
    lo = swap ? ax : ay;
    hi = swap ? ay : ax;
    t = (hi == 0) ? 1024 : (lo * 1024) / hi;
    count = 0;
    for (int k = 0; k < 15; k++) begin
      if (t >= TANGENT[k]) begin
        count++;
      end
    end
    if (qx >= 0 && qy >= 0) begin
      quadrant = 0;
    end else if (qx < 0 && qy >= 0) begin
      quadrant = 1;
    end else if (qx < 0) begin
      quadrant = 2;
    end else begin
      quadrant = 3;
    end
    octant_column = (swap != quadrant[0]) ? 31 - count : count;
    p.column = quadrant * 32 + octant_column;

    // elevation
    horizontal = qx * qx + qy * qy;
    vertical = qz * qz;
    if (vertical >= horizontal) begin
      ratio = (64'sd1 <<< 20) - 1;
    end else begin
      ratio = (vertical <<< 20) / horizontal;
    end
    p.elevation = int'((qz < 0) ? -ratio : ratio);

    // ring search
    row = 0;
    for (int b = 5; b >= 0; b--) begin
      if (ring_edge[row + (1 << b)] <= p.elevation) begin
        row = row + (1 << b);
      end
    end
    p.row = row;
    p.outside = (horizontal == 0) || (p.elevation < ring_edge[0]) || (p.elevation >= ring_top);
    return p;
  endfunction

  function automatic int pixel_of(projection_t p);
    return p.row * COLUMNS + p.column;
  endfunction

  // RENDER
  function automatic void take_surfel(logic [127:0] word, bit last);
    projection_t p;
    int id;
    int pixel;
    longint incoming;
    longint stored;

    id = surfels_taken;
    surfels_taken++;
    if (last) begin
      last_taken = 1'b1;
    end
    if (id >= TILE_SURFELS) begin
      dropped_count = (dropped_count + 1) & 16'hFFFF;
      return;
    end

    surfel_q[id][0] = int'(sign_extend(longint'(word[15:0]), 16));
    surfel_q[id][1] = int'(sign_extend(longint'(word[31:16]), 16));
    surfel_q[id][2] = int'(sign_extend(longint'(word[47:32]), 16));
    surfel_n[id][0] = int'(sign_extend(longint'(word[59:48]), 12));
    surfel_n[id][1] = int'(sign_extend(longint'(word[71:60]), 12));
    surfel_n[id][2] = int'(sign_extend(longint'(word[83:72]), 12));

    p = project(word);
    if (p.outside) begin
      return;
    end
    rendered_surfels++;

    // depth test on {key, ID}
    pixel = pixel_of(p);
    incoming = longint'(p.key) * 1024 + id;
    stored = longint'(image_key[pixel]) * 1024 + image_id[pixel];
    if (!image_valid[pixel] || incoming < stored) begin
      image_valid[pixel] = 1'b1;
      image_key[pixel] = p.key;
      image_id[pixel] = id;
    end
  endfunction

  function automatic void render_started();
    if (phase == PHASE_SWEEP) begin
      phase = PHASE_RENDER;
    end
  endfunction

  function automatic void associate_started();
    phase = PHASE_ASSOCIATE;
    tile_started = 1'b0;
    pixel_index = 0;
  endfunction

  // RECORDS
  function automatic logic [63:0] skipped_record(bit framing);
    logic [63:0] record;
    record = '0;
    record[13] = 1'b1;
    record[14] = framing;
    record[63:56] = tile_counter[7:0];
    return record;
  endfunction

  function automatic void end_tile();
    if (results_ready) begin
      overrun = 1'b1;
    end
    results_ready = 1'b1;
    for (int t = 0; t < TERMS; t++) begin
      result[t] = accumulator[t];
      accumulator[t] = 0;
    end
    result_inliers = inliers;
    result_tile = tile_counter;
    inliers = 0;
    tile_counter = (tile_counter + 1) & 16'hFFFF;
    phase = PHASE_RENDER;
    tile_started = 1'b0;
    pixel_index = 0;
    surfels_taken = 0;
    last_taken = 1'b0;
    rendered_surfels = 0;
  endfunction

  function automatic logic [63:0] associate(int index, bit framing, logic [47:0] vertex, logic [35:0] normal);
    logic [63:0] record;
    longint p [3];
    longint np [3];
    longint q [3];
    longint nq [3];
    longint d [3];
    longint cross_product [3];
    longint jacobian [6];
    longint normal_dot;
    longint distance;
    longint projected;
    longint residual;
    longint weight;
    longint term;
    bit normal_pass;
    bit distance_pass;
    bit inlier;
    int id;
    int t;

    record = '0;
    record[12:0] = index[12:0];
    record[14] = framing;
    record[63:56] = tile_counter[7:0];

    // index read, then the entry is cleared
    if (!image_valid[index]) begin
      return record;
    end
    id = image_id[index];
    image_valid[index] = 1'b0;

    for (int a = 0; a < 3; a++) begin
      p[a] = sign_extend(longint'(vertex[16 * a +: 16]), 16);
      np[a] = sign_extend(longint'(normal[12 * a +: 12]), 12);
      q[a] = surfel_q[id][a];
      nq[a] = surfel_n[id][a];
      d[a] = p[a] - q[a];
    end

    // gates and residual
    normal_dot = np[0] * nq[0] + np[1] * nq[1] + np[2] * nq[2];
    normal_pass = (normal_dot >= longint'(normal_cos) * 2048);
    distance = d[0] * d[0] + d[1] * d[1] + d[2] * d[2];
    distance_pass = (distance <= dist_sq);
    projected = nq[0] * d[0] + nq[1] * d[1] + nq[2] * d[2];
    residual = saturate(projected >>> 11, 16);
    inlier = normal_pass && distance_pass;

    // Huber weight
    if (!inlier) begin
      weight = 0;
    end else if (magnitude(residual) <= huber_k) begin
      weight = 128;
    end else begin
      weight = (128 * longint'(huber_k)) / magnitude(residual);
    end

    // Jacobian row
    cross_product[0] = p[1] * nq[2] - p[2] * nq[1];
    cross_product[1] = p[2] * nq[0] - p[0] * nq[2];
    cross_product[2] = p[0] * nq[1] - p[1] * nq[0];
    for (int a = 0; a < 3; a++) begin
      jacobian[a] = saturate((cross_product[a] + 8192) >>> 14, 12);
      jacobian[a + 3] = nq[a];
    end

    // accumulators
    t = 0;
    for (int i = 0; i < 6; i++) begin
      for (int j = i; j < 6; j++) begin
        term = (weight * jacobian[i] * jacobian[j]) >>> 7;
        accumulator[t] = saturate(accumulator[t] + term, 40);
        t++;
      end
    end
    for (int i = 0; i < 6; i++) begin
      term = (weight * jacobian[i] * residual) >>> 7;
      accumulator[t] = saturate(accumulator[t] + term, 40);
      t++;
    end
    term = (weight * residual * residual) >>> 7;
    accumulator[t] = saturate(accumulator[t] + term, 40);
    if (inlier) begin
      inliers = (inliers + 1) & 16'h3FFF;
    end

    record[25:16] = id[9:0];
    record[26] = 1'b1;
    record[27] = normal_pass;
    record[28] = distance_pass;
    record[29] = inlier;
    record[47:32] = residual[15:0];
    record[55:48] = weight[7:0];
    return record;
  endfunction

  // Classifies a pixel taken in the given clk cycle and returns its record.
  function automatic logic [63:0] take_pixel(longint cycle, bit first, logic [47:0] vertex, logic [35:0] normal);
    bit spacing_error;
    bit framing;
    int index;
    logic [63:0] record;

    spacing_error = pixel_seen && (cycle - last_pixel_cycle < assoc_interval);
    pixel_seen = 1'b1;
    last_pixel_cycle = cycle;

    if (spacing_error) begin
      spacing_count = (spacing_count + 1) & 16'hFFFF;
      return skipped_record(1'b0);
    end
    if (phase != PHASE_ASSOCIATE || (!tile_started && !first)) begin
      early_count = (early_count + 1) & 16'hFFFF;
      return skipped_record(1'b0);
    end

    framing = 1'b0;
    if (first && !tile_started) begin
      tile_started = 1'b1;
      pixel_index = 0;
    end else if (first) begin
      framing = 1'b1;
      framing_count = (framing_count + 1) & 16'hFFFF;
    end
    index = pixel_index;
    pixel_index++;
    record = associate(index, framing, vertex, normal);
    if (index == PIXELS - 1) begin
      end_tile();
    end
    return record;
  endfunction

  // REGISTER FILE
  function automatic logic [31:0] read_register(logic [7:0] address);
    logic [31:0] value;
    longint word;
    int term;

    value = '0;
    if (address == ADDR_ID) begin
      value = ID_UPPER | 32'(assoc_interval[2:0]);
    end else if (address == ADDR_STATUS) begin
      value[0] = results_ready;
      value[1] = overrun;
      value[2] = reset_seen;
      value[5:4] = 2'(int'(phase));
      value[31:16] = tile_counter[15:0];
    end else if (address == ADDR_NORMAL_COS) begin
      value = 32'(normal_cos);
    end else if (address == ADDR_DIST_SQ) begin
      value = dist_sq[31:0];
    end else if (address == ADDR_HUBER_K) begin
      value = 32'(huber_k);
    end else if (address == ADDR_RING_TOP) begin
      value = 32'(ring_top);
    end else if (address == ADDR_DROPPED) begin
      value = 32'(dropped_count);
    end else if (address == ADDR_EARLY) begin
      value = 32'(early_count);
    end else if (address == ADDR_FRAMING) begin
      value = 32'(framing_count);
    end else if (address == ADDR_SPACING) begin
      value = 32'(spacing_count);
    end else if (address >= ADDR_RING && address < ADDR_RING + ROWS) begin
      value = 32'(ring_edge[address - ADDR_RING]);
    end else if (address >= ADDR_RESULT && address < ADDR_RESULT + 2 * TERMS) begin
      term = (address - ADDR_RESULT) / 2;
      word = result[term];
      if (address[0]) begin
        value = 32'(sign_extend(word >>> 32, 8));
      end else begin
        value = word[31:0];
      end
    end else if (address == ADDR_RESULT_INLIERS) begin
      value = 32'(result_inliers);
    end else if (address == ADDR_RESULT_TILE) begin
      value = 32'(result_tile);
    end
    return value;
  endfunction

  function automatic void write_register(logic [7:0] address, logic [31:0] data);
    if (address == ADDR_STATUS) begin
      if (data[0]) begin
        results_ready = 1'b0;
      end
      if (data[1]) begin
        overrun = 1'b0;
      end
      if (data[2]) begin
        reset_seen = 1'b0;
      end
    end else if (address == ADDR_NORMAL_COS) begin
      normal_cos = int'(sign_extend(longint'(data[11:0]), 12));
    end else if (address == ADDR_DIST_SQ) begin
      dist_sq = longint'(data);
    end else if (address == ADDR_HUBER_K) begin
      huber_k = int'(data[15:0]);
    end else if (address == ADDR_RING_TOP) begin
      ring_top = int'(sign_extend(longint'(data[20:0]), 21));
    end else if (address >= ADDR_RING && address < ADDR_RING + ROWS) begin
      ring_edge[address - ADDR_RING] = int'(sign_extend(longint'(data[20:0]), 21));
    end
  endfunction

endpackage
