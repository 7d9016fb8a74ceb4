// Self-checking top-level testbench of saluzzo_icp against the reference model.
`timescale 1ns/1ps

module saluzzo_icp_tb;

  import saluzzo_model_pkg::*;

  // CLOCKS AND RESETS
  real period_ns;
  real cfg_slip_ns;                     // one-off stretch of a cfg_clk low phase
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;

  // DUT PORTS
  logic surfel_valid;
  logic surfel_ready;
  logic surfel_last;
  logic [127:0] surfel_data;
  logic pixel_valid;
  logic pixel_first;
  logic [47:0] pixel_vertex;
  logic [35:0] pixel_normal;
  logic map_ready;
  logic pair_valid;
  logic [63:0] pair_data;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic dft_scan_en;
  logic dft_test_mode;
  logic [7:0] dft_scan_in;
  logic [7:0] dft_scan_out;

  saluzzo_icp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .surfel_valid  (surfel_valid),
    .surfel_ready  (surfel_ready),
    .surfel_last   (surfel_last),
    .surfel_data   (surfel_data),
    .pixel_valid   (pixel_valid),
    .pixel_first   (pixel_first),
    .pixel_vertex  (pixel_vertex),
    .pixel_normal  (pixel_normal),
    .map_ready     (map_ready),
    .pair_valid    (pair_valid),
    .pair_data     (pair_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .dft_scan_in   (dft_scan_in),
    .dft_scan_out  (dft_scan_out)
  );

  // RUN STATE
  localparam longint WATCHDOG_CYCLES = 500_000;
  localparam int REG_TIMEOUT_CYCLES = 1200;      // cfg_clk cycles, covers a sweep
  localparam int MAX_MESSAGES = 40;
  localparam int RESET_CAPTURE_CYCLES = 4;       // pin falling to the synchronized reset acting, own clock
  localparam int CONFIG_WORDS = 4 + ROWS;        // NORMAL_COS, DIST_SQ, HUBER_K, RING_TOP, RING[0..63]

  typedef logic [31:0] config_t [CONFIG_WORDS];

  typedef struct {
    longint cycle;
    logic [63:0] record;
  } expected_t;

  typedef struct {
    longint cycle;
    bit first;
    logic [47:0] vertex;
    logic [35:0] normal;
  } pending_t;

  string test_name;
  int seed;
  int errors;
  longint cycle;
  bit checking;
  bit cfg_checking;
  int interval;

  expected_t expected [$];
  pending_t pending [$];

  // core reset bookkeeping
  bit core_in_reset;
  longint reset_assert_cycle;
  longint reset_release_cycle;
  longint reset_window_end;
  bit records_to_drop;                  // records in flight when the core reset acts
  bit quiet_reported;
  bit sweep_seen;

  // render and association measurements
  logic map_ready_seen;
  longint map_ready_fall_deadline;
  longint first_surfel_cycle;
  bit first_surfel_taken;
  longint last_surfel_cycle;
  int render_cycles;
  bit render_done;
  longint first_pixel_cycle;
  longint last_record_cycle;
  int latency_seen;
  bit latency_reported;                 // the specified latency is reported once, the rest must match the first
  int records_seen;

  // driver controls
  logic [127:0] tile [$];
  int surfel_rate;                      // percent of cycles with surfel_valid
  bit surfel_abort;
  bit pixel_abort;
  bit idle_noise;
  int pixel_profile;
  int pixel_gap_max;

  // register host
  bit host_abort;
  bit ack_expected;
  logic reg_ack_seen;
  int cfg_reset_cycles = 0;
  longint last_ack_cycle;

  localparam int PROFILE_NEAR = 0;
  localparam int PROFILE_RANDOM = 1;
  localparam int PROFILE_SATURATE = 2;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("pixel %0d skipped %0b framing %0b id %0d hit %0b normal %0b distance %0b inlier %0b residual %0d weight %0d tile %0d",
                     record[12:0], record[13], record[14], record[25:16], record[26], record[27], record[28], record[29],
                     $signed(record[47:32]), record[55:48], record[63:56]);
  endfunction

  // CLOCK GENERATION
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    cfg_slip_ns = 0.0;
    clk = 1'b0;
    cfg_clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns * 0.37);
        forever begin
          #(period_ns * 2.0);
          cfg_clk = 1'b1;
          #(period_ns * 2.0 + cfg_slip_ns);
          cfg_slip_ns = 0.0;
          cfg_clk = 1'b0;
        end
      end
    join
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // WATCHDOG
  initial begin
    #1;
    #(period_ns * WATCHDOG_CYCLES);
    fail("watchdog expired");
    finish_run();
  end

  // CLK-DOMAIN MONITOR
  always @(negedge clk) begin
    if (checking) begin
      monitor_clk();
    end
  end

  function automatic void monitor_clk();
    pending_t pixel;
    expected_t head;
    logic [63:0] record;
    bit in_window;
    bit in_grace;

    in_window = core_in_reset || (cycle <= reset_window_end);
    in_grace = (cycle < reset_assert_cycle + RESET_CAPTURE_CYCLES);

    // a record may still leave before the synchronized reset acts, none after
    if (records_to_drop && !in_grace) begin
      expected.delete();
      records_to_drop = 1'b0;
    end

    if ($isunknown(surfel_ready) || $isunknown(map_ready) || $isunknown(pair_valid)) begin
      fail($sformatf("unknown control output: surfel_ready %b map_ready %b pair_valid %b", surfel_ready, map_ready, pair_valid));
    end

    // quiet outputs from the reset until the sweep can have ended
    if (!in_grace && !quiet_reported) begin
      if (core_in_reset && (surfel_ready !== 1'b0 || map_ready !== 1'b0)) begin
        quiet_reported = 1'b1;
        fail("surfel_ready or map_ready high during core reset");
      end else if (map_ready !== 1'b0 && cycle < reset_release_cycle + SWEEP_CYCLES) begin
        quiet_reported = 1'b1;
        fail($sformatf("map_ready high %0d cycles after the core reset, before the sweep could end", cycle - reset_release_cycle));
      end
    end

    // phase tracking from map_ready
    if (!core_in_reset && !in_grace && map_ready === 1'b1 && map_ready_seen !== 1'b1) begin
      if (!last_taken) begin
        fail("map_ready rose before the tile's last surfel was taken");
      end
      associate_started();
      render_cycles = int'(cycle - first_surfel_cycle);
      render_done = 1'b1;
    end
    if (!in_window && map_ready !== 1'b1 && map_ready_seen === 1'b1 && phase == PHASE_ASSOCIATE) begin
      fail("map_ready fell before the tile's last pixel");
    end
    map_ready_seen = map_ready;

    // pixels of the previous cycle, classified against the phase of their cycle
    while (!core_in_reset && pending.size() > 0 && pending[0].cycle < cycle) begin
      pixel = pending.pop_front();
      record = take_pixel(pixel.cycle, pixel.first, pixel.vertex, pixel.normal);
      expected.push_back('{pixel.cycle, record});
      if (phase != PHASE_ASSOCIATE && map_ready_seen === 1'b1 && map_ready_fall_deadline < cycle) begin
        map_ready_fall_deadline = cycle + 4;
      end
    end
    if (!in_window && map_ready === 1'b1 && phase != PHASE_ASSOCIATE && cycle > map_ready_fall_deadline) begin
      fail("map_ready still high after the tile's last pixel");
    end

    // surfel_ready only in render, only until surfel_last
    if (surfel_ready === 1'b1 && !core_in_reset && !in_grace) begin
      if (!sweep_seen) begin
        sweep_seen = 1'b1;
        if (cycle < reset_release_cycle + SWEEP_CYCLES) begin
          fail($sformatf("surfel_ready rose %0d cycles after the core reset, before the sweep could end", cycle - reset_release_cycle));
        end
        render_started();
      end
      if (phase == PHASE_ASSOCIATE || map_ready === 1'b1) begin
        fail("surfel_ready high in the associate phase");
      end
      if (last_taken && cycle > last_surfel_cycle) begin
        fail("surfel_ready high after surfel_last was taken");
      end
    end

    // pair records in order, at the fixed latency
    if (pair_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("record without a pixel: %s", describe(pair_data)));
      end else begin
        head = expected.pop_front();
        if (int'(cycle - head.cycle - 1) != latency_seen) begin
          if (latency_seen < 0) begin
            latency_seen = int'(cycle - head.cycle - 1);
          end else begin
            fail($sformatf("record latency %0d, earlier records %0d", cycle - head.cycle - 1, latency_seen));
          end
        end
        if (int'(cycle - head.cycle - 1) != PAIR_LATENCY && !latency_reported) begin
          latency_reported = 1'b1;
          fail($sformatf("record latency %0d cycles from input to output register, specified %0d", cycle - head.cycle - 1, PAIR_LATENCY));
        end
        if (pair_data !== head.record) begin
          fail($sformatf("record mismatch\n    expected %s\n    got      %s", describe(head.record), describe(pair_data)));
        end
        records_seen++;
        last_record_cycle = cycle;
      end
    end
    if (!in_window && expected.size() > 0 && cycle > expected[0].cycle + 1 + PAIR_LATENCY + 4) begin
      head = expected.pop_front();
      fail($sformatf("record missing for the pixel taken in cycle %0d: %s", head.cycle, describe(head.record)));
    end
  endfunction

  // CFG-DOMAIN MONITOR
  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      if ($isunknown(reg_ack)) begin
        fail("unknown reg_ack");
      end
      cfg_reset_cycles = (cfg_rst_n === 1'b0) ? cfg_reset_cycles + 1 : 0;
      if (cfg_reset_cycles > 3 && reg_ack === 1'b1) begin
        fail("reg_ack high during the configuration reset");
      end
      if (cfg_rst_n !== 1'b0 && reg_ack === 1'b1 && reg_ack_seen !== 1'b1 && !ack_expected) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack === 1'b1 && reg_ack_seen !== 1'b1) begin
        ack_expected = 1'b0;
        last_ack_cycle = cycle;
        if ($isunknown(reg_rdata)) begin
          fail("unknown reg_rdata with reg_ack");
        end
      end
      reg_ack_seen = reg_ack;
    end
  end

  // STIMULUS
  // Generators live in a class so that the simulator keeps them as calls.
  class stimulus;

    // RANDOM HELPERS
    static function automatic int random_range(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    static function automatic real random_real();
      return real'($urandom) / 4294967296.0;
    endfunction

    static function automatic int clamp(longint value, int bits);
      return int'(saturate(value, bits));
    endfunction

    // STIMULUS WORDS
    static function automatic logic [127:0] surfel_word(int qx, int qy, int qz, int nx, int ny, int nz);
      logic [127:0] word;
      word = '0;
      word[15:0] = 16'(clamp(qx, 16));
      word[31:16] = 16'(clamp(qy, 16));
      word[47:32] = 16'(clamp(qz, 16));
      word[59:48] = 12'(clamp(nx, 12));
      word[71:60] = 12'(clamp(ny, 12));
      word[83:72] = 12'(clamp(nz, 12));
      word[115:84] = $urandom;
      word[127:116] = 12'($urandom);
      return word;
    endfunction

    // Unit vector in Q1.11, from a direction and a random tilt
    static function automatic void unit_normal(real x, real y, real z, real tilt, output int nx, output int ny, output int nz);
      real length;
      x = x + tilt * (random_real() - 0.5);
      y = y + tilt * (random_real() - 0.5);
      z = z + tilt * (random_real() - 0.5);
      length = $sqrt(x * x + y * y + z * z);
      if (length < 1.0e-6) begin
        x = 1.0;
        length = 1.0;
      end
      nx = int'($rtoi(x / length * 2047.0));
      ny = int'($rtoi(y / length * 2047.0));
      nz = int'($rtoi(z / length * 2047.0));
    endfunction

    // Surfel aimed at the centre of a pixel of the model's ring table, at a range in metres
    static function automatic logic [127:0] aim_surfel(int row, int column, real range_m, real row_fraction, real column_fraction, real tilt);
      real lower;
      real upper;
      real target;
      real slope;
      real horizontal;
      real azimuth;
      real qx;
      real qy;
      real qz;
      int nx;
      int ny;
      int nz;
      lower = real'(ring_edge[row]);
      upper = (row == ROWS - 1) ? real'(ring_top) : real'(ring_edge[row + 1]);
      target = lower + row_fraction * (upper - lower);
      slope = $sqrt(((target < 0.0) ? -target : target) / 1048576.0);
      if (target < 0.0) begin
        slope = -slope;
      end
      horizontal = range_m * 256.0 / $sqrt(1.0 + slope * slope);
      azimuth = (real'(column) + column_fraction) * 2.0 * 3.14159265358979 / 128.0;
      qx = horizontal * $cos(azimuth);
      qy = horizontal * $sin(azimuth);
      qz = horizontal * slope;
      unit_normal(-qx, -qy, -qz, tilt, nx, ny, nz);
      return surfel_word($rtoi(qx + ((qx < 0.0) ? -0.5 : 0.5)), $rtoi(qy + ((qy < 0.0) ? -0.5 : 0.5)),
                         $rtoi(qz + ((qz < 0.0) ? -0.5 : 0.5)), nx, ny, nz);
    endfunction

    static function automatic logic [127:0] random_surfel();
      return aim_surfel(random_range(0, ROWS - 1), random_range(0, COLUMNS - 1), 2.0 + 80.0 * random_real(),
                        0.1 + 0.8 * random_real(), 0.1 + 0.8 * random_real(), 0.6);
    endfunction

    // Vertex and normal of a scan pixel, placed from the model's image
    static function automatic void make_pixel(int index, int profile, output logic [47:0] vertex, output logic [35:0] normal);
      int id;
      int q [3];
      int n [3];
      int p [3];
      int np [3];
      int choice;
      int offset;
      int spread;
      if (!image_valid[index] || profile == PROFILE_RANDOM && random_range(0, 3) == 0) begin
        for (int a = 0; a < 3; a++) begin
          p[a] = random_range(-20000, 20000);
        end
        unit_normal(random_real() - 0.5, random_real() - 0.5, random_real() - 0.5, 0.0, np[0], np[1], np[2]);
      end else begin
        id = image_id[index];
        for (int a = 0; a < 3; a++) begin
          q[a] = surfel_q[id][a];
          n[a] = surfel_n[id][a];
        end
        if (profile == PROFILE_SATURATE) begin
          p[0] = q[0] + 40000;
          p[1] = q[1];
          p[2] = q[2];
          np[0] = n[0];
          np[1] = n[1];
          np[2] = n[2];
        end else begin
          choice = random_range(0, 99);
          spread = 6;
          if (choice < 65) begin
            offset = random_range(-28, 28);
          end else if (choice < 80) begin
            offset = random_range(-200, 200);
          end else if (choice < 90) begin
            offset = random_range(-900, 900);
            spread = 200;
          end else begin
            offset = random_range(-40, 40);
          end
          for (int a = 0; a < 3; a++) begin
            p[a] = q[a] + (n[a] * offset) / 2048 + random_range(-spread, spread);
          end
          if (choice >= 90 && choice < 96) begin
            unit_normal(random_real() - 0.5, random_real() - 0.5, random_real() - 0.5, 0.0, np[0], np[1], np[2]);
          end else begin
            unit_normal(real'(n[0]), real'(n[1]), real'(n[2]), 300.0, np[0], np[1], np[2]);
          end
        end
      end
      for (int a = 0; a < 3; a++) begin
        vertex[16 * a +: 16] = 16'(clamp(p[a], 16));
        normal[12 * a +: 12] = 12'(clamp(np[a], 12));
      end
    endfunction

    // CONFIGURATION
    // Rows from -25 to +15 degrees in equal steps, as sign(e) tan^2(e) 2^20
    static function automatic int ring_value(real degrees);
      real slope;
      slope = $tan(degrees * 3.14159265358979 / 180.0);
      return (degrees < 0.0) ? -$rtoi(slope * slope * 1048576.0 + 0.5) : $rtoi(slope * slope * 1048576.0 + 0.5);
    endfunction

    // Surfel at an elevation angle in degrees above the horizon, in the middle of a column
    static function automatic logic [127:0] angle_surfel(real degrees, int column, real range_m);
      real azimuth;
      real horizontal;
      real qx;
      real qy;
      real qz;
      int nx;
      int ny;
      int nz;
      azimuth = (real'(column) + 0.5) * 2.0 * 3.14159265358979 / 128.0;
      horizontal = range_m * 256.0 * $cos(degrees * 3.14159265358979 / 180.0);
      qx = horizontal * $cos(azimuth);
      qy = horizontal * $sin(azimuth);
      qz = range_m * 256.0 * $sin(degrees * 3.14159265358979 / 180.0);
      unit_normal(-qx, -qy, -qz, 0.4, nx, ny, nz);
      return surfel_word($rtoi(qx), $rtoi(qy), $rtoi(qz), nx, ny, nz);
    endfunction

    // DIFFERENCE PATTERNS
    // Bits {2k+1, 2k, 2k-1} of a 17-bit two's-complement difference, with bit -1 taken as 0
    static function automatic logic [2:0] bit_triple(int value, int k);
      logic [17:0] extended;
      extended = {17'(value), 1'b0};
      return extended[2 * k +: 3];
    endfunction

    static const int SMALL_PRIMES [8] = '{3, 7, 11, 19, 23, 31, 43, 47};

    // w^2 + u^2 = value with 0 <= u <= w <= limit, found by closing in from both ends
    static function automatic bit two_squares(longint value, int limit, output int w, output int u);
      longint high;
      longint low;
      longint sum;
      longint odd;
      int count;
      w = 0;
      u = 0;
      if (value <= 0) begin
        return 1'b0;
      end

      // A prime 3 mod 4 to an odd power rules the value out, so small ones are tried first
      odd = value;
      while (odd % 2 == 0) begin
        odd = odd / 2;
      end
      if (odd % 4 == 3) begin
        return 1'b0;
      end
      foreach (SMALL_PRIMES[i]) begin
        count = 0;
        while (odd % SMALL_PRIMES[i] == 0) begin
          odd = odd / SMALL_PRIMES[i];
          count++;
        end
        if (count % 2 == 1) begin
          return 1'b0;
        end
      end

      high = longint'($sqrt(real'(value)));
      while (high * high > value) begin
        high--;
      end
      while ((high + 1) * (high + 1) <= value) begin
        high++;
      end
      if (high > limit) begin
        high = limit;
      end
      low = 0;
      while (low <= high) begin
        sum = high * high + low * low;
        if (sum == value) begin
          w = int'(high);
          u = int'(low);
          return 1'b1;
        end
        if (sum < value) begin
          low++;
        end else begin
          high--;
        end
      end
      return 1'b0;
    endfunction

  endclass

  // CLK-DOMAIN DRIVERS
  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_surfels();
    int next;
    next = 0;
    surfel_abort = 1'b0;
    first_surfel_taken = 1'b0;
    while (next < tile.size() && !surfel_abort) begin
      @(negedge clk);
      if (surfel_abort) begin
        break;
      end
      if (stimulus::random_range(1, 100) <= surfel_rate) begin
        surfel_valid = 1'b1;
        surfel_data = tile[next];
        surfel_last = (next == tile.size() - 1);
        if (surfel_ready === 1'b1) begin
          if (next == 0) begin
            first_surfel_cycle = cycle;
            first_surfel_taken = 1'b1;
            render_done = 1'b0;
          end
          last_surfel_cycle = cycle;
          take_surfel(tile[next], next == tile.size() - 1);
          next++;
        end
      end else begin
        surfel_valid = 1'b0;
        surfel_last = idle_noise ? 1'($urandom) : 1'b0;
        if (idle_noise) begin
          surfel_data = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
    @(negedge clk);
    surfel_valid = 1'b0;
    surfel_last = 1'b0;
  endtask

  task automatic pixel_idle(int count);
    repeat (count) begin
      @(negedge clk);
      pixel_valid = 1'b0;
      pixel_first = idle_noise ? 1'($urandom) : 1'b0;
      if (idle_noise) begin
        pixel_vertex = {$urandom, 16'($urandom)};
        pixel_normal = {4'($urandom), $urandom};
      end
    end
  endtask

  // Drives one pixel in the current cycle
  function automatic void drive_pixel(bit first, logic [47:0] vertex, logic [35:0] normal);
    pixel_valid = 1'b1;
    pixel_first = first;
    pixel_vertex = vertex;
    pixel_normal = normal;
    if (!core_in_reset) begin
      pending.push_back('{cycle, first, vertex, normal});
    end
  endfunction

  task automatic wait_map_ready();
    int waited;
    waited = 0;
    while (map_ready !== 1'b1 && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    if (map_ready !== 1'b1) begin
      fail("map_ready never rose");
    end
  endtask

  // One tile's scan from the first cycle of map_ready
  task automatic stream_pixels(int count);
    logic [47:0] vertex;
    logic [35:0] normal;
    pixel_abort = 1'b0;
    wait_map_ready();
    for (int i = 0; i < count && !pixel_abort; i++) begin
      stimulus::make_pixel(i, pixel_profile, vertex, normal);
      if (i == 0) begin
        first_pixel_cycle = cycle;
      end
      drive_pixel(i == 0, vertex, normal);
      pixel_idle(interval + ((pixel_gap_max > 0) ? stimulus::random_range(0, pixel_gap_max) : 0));
    end
  endtask

  task automatic wait_records();
    int waited;
    waited = 0;
    while ((pending.size() > 0 || expected.size() > 0) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d records never arrived", expected.size()));
      expected.delete();
    end
    // accumulator branch and result copy
    clk_cycles(64);
  endtask

  // Renders the tile and runs its scan
  task automatic run_tile();
    fork
      send_surfels();
      stream_pixels(PIXELS);
    join
    wait_records();
  endtask

  task automatic check_render_limit(string name);
    if (!render_done) begin
      fail($sformatf("%s: no render time measured", name));
    end else if (render_cycles > RENDER_LIMIT_CYCLES) begin
      fail($sformatf("%s: render took %0d cycles for %0d surfels, limit %0d", name, render_cycles, tile.size(), RENDER_LIMIT_CYCLES));
    end
  endtask

  // RESETS
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_cycle = cycle;
    records_to_drop = 1'b1;
    quiet_reported = 1'b0;
    surfel_abort = 1'b1;
    surfel_valid = 1'b0;
    surfel_last = 1'b0;
    pending.delete();
    core_reset();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    pending.delete();
    reset_release_cycle = cycle;
    reset_window_end = cycle + 4;
    sweep_seen = 1'b0;
    map_ready_seen = 1'b0;
    first_surfel_taken = 1'b0;
    render_done = 1'b0;
    core_in_reset = 1'b0;
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    core_reset_assert();
    clk_cycles(length);
    core_reset_release();
  endtask

  task automatic wait_sweep();
    int waited;
    waited = 0;
    while (!sweep_seen && waited < 4 * SWEEP_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!sweep_seen) begin
      fail("surfel_ready never rose after the sweep");
    end
  endtask

  // REGISTER HOST
  // One process performs every access, in the order requested, so the handshake is written once.
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    bit check;
    bit immediate;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int reg_tickets_issued = 0;
  int reg_tickets_done = 0;
  logic [31:0] reg_values [int];
  bit reg_done_flags [int];
  event reg_requested;
  event reg_served;

  initial begin : register_host
    reg_request_t request;
    logic [31:0] value;
    bit done;
    int waited;
    forever begin
      while (reg_tickets_issued == reg_tickets_done) begin
        @(reg_requested);
      end
      request = reg_requests.pop_front();
      done = 1'b0;
      value = '0;
      if (!request.immediate) begin
        @(negedge cfg_clk);
      end
      if (!host_abort) begin
        reg_write = request.write;
        reg_addr = request.address;
        reg_wdata = request.write ? request.data : $urandom;
        reg_req = 1'b1;
        ack_expected = 1'b1;
        waited = 0;
        do begin
          @(negedge cfg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT_CYCLES && !host_abort);
        if (!host_abort && reg_ack !== 1'b1) begin
          fail($sformatf("no reg_ack for the %s of address 0x%02h", request.write ? "write" : "read", request.address));
          reg_req = 1'b0;
        end else if (!host_abort) begin
          value = reg_rdata;
          done = 1'b1;
          if (request.write && value !== 32'h0) begin
            fail($sformatf("reg_rdata 0x%08h after a write to 0x%02h, expected 0", value, request.address));
          end
          if (request.write) begin
            write_register(request.address, request.data);
          end else if (request.check && value !== read_register(request.address)) begin
            fail($sformatf("register 0x%02h read 0x%08h, model 0x%08h", request.address, value, read_register(request.address)));
          end
          reg_req = 1'b0;
          waited = 0;
          do begin
            @(negedge cfg_clk);
            waited++;
          end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT_CYCLES && !host_abort);
          if (reg_ack !== 1'b0 && !host_abort) begin
            fail($sformatf("reg_ack stayed high after the request for 0x%02h fell", request.address));
          end
        end
      end
      reg_values[reg_tickets_done] = value;
      reg_done_flags[reg_tickets_done] = done;
      reg_tickets_done++;
      ->reg_served;
    end
  end

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value, output bit done,
                            input bit immediate = 1'b0, input bit check = 1'b0);
    int ticket;
    ticket = reg_tickets_issued;
    reg_requests.push_back('{write, address, data, check, immediate});
    reg_tickets_issued++;
    ->reg_requested;
    while (reg_tickets_done <= ticket) begin
      @(reg_served);
    end
    value = reg_values[ticket];
    done = reg_done_flags[ticket];
    reg_values.delete(ticket);
    reg_done_flags.delete(ticket);
  endtask

  task automatic reg_write_model(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    bit done;
    reg_access(1'b1, address, data, value, done);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    bit done;
    reg_access(1'b0, address, 32'h0, value, done);
  endtask

  task automatic reg_check(logic [7:0] address);
    logic [31:0] value;
    bit done;
    reg_access(1'b0, address, 32'h0, value, done, 1'b0, 1'b1);
  endtask

  task automatic check_results();
    reg_check(ADDR_STATUS);
    for (int a = 0; a < 2 * TERMS; a++) begin
      reg_check(ADDR_RESULT + 8'(a));
    end
    reg_check(ADDR_RESULT_INLIERS);
    reg_check(ADDR_RESULT_TILE);
  endtask

  task automatic check_counters();
    reg_check(ADDR_DROPPED);
    reg_check(ADDR_EARLY);
    reg_check(ADDR_FRAMING);
    reg_check(ADDR_SPACING);
  endtask

  task automatic clear_status(logic [31:0] bits);
    reg_write_model(ADDR_STATUS, bits);
  endtask

  task automatic write_ring_table(int kind);
    int edges [ROWS + 1];
    int swap_row;
    int held;
    for (int r = 0; r <= ROWS; r++) begin
      edges[r] = stimulus::ring_value(-25.0 + 0.625 * real'(r));
    end
    if (kind == 1) begin
      edges[0] = stimulus::ring_value(-30.0 + 10.0 * stimulus::random_real());
      for (int r = 1; r <= ROWS; r++) begin
        edges[r] = edges[r - 1] + stimulus::random_range(100, 9000);
      end
    end else if (kind == 2) begin
      for (int k = 0; k < 6; k++) begin
        swap_row = stimulus::random_range(1, ROWS - 2);
        held = edges[swap_row];
        edges[swap_row] = edges[swap_row + 1];
        edges[swap_row + 1] = held;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      reg_write_model(ADDR_RING + 8'(r), 32'(edges[r]));
    end
    reg_write_model(ADDR_RING_TOP, 32'(edges[ROWS]));
  endtask

  task automatic write_thresholds(int cosine, longint distance, int huber);
    reg_write_model(ADDR_NORMAL_COS, 32'(cosine));
    reg_write_model(ADDR_DIST_SQ, distance[31:0]);
    reg_write_model(ADDR_HUBER_K, 32'(huber));
  endtask

  task automatic check_configuration();
    for (int a = ADDR_NORMAL_COS; a <= ADDR_RING_TOP; a++) begin
      reg_check(8'(a));
    end
    for (int r = 0; r < ROWS; r++) begin
      reg_check(ADDR_RING + 8'(r));
    end
  endtask

  // CONFIGURATION SNAPSHOTS
  function automatic logic [7:0] config_address(int k);
    return (k < 4) ? ADDR_NORMAL_COS + 8'(k) : ADDR_RING + 8'(k - 4);
  endfunction

  function automatic void model_config(output config_t words);
    for (int k = 0; k < CONFIG_WORDS; k++) begin
      words[k] = read_register(config_address(k));
    end
  endfunction

  function automatic void load_model_config(config_t words);
    for (int k = 0; k < CONFIG_WORDS; k++) begin
      write_register(config_address(k), words[k]);
    end
  endfunction

  function automatic void reset_config_words(output config_t words);
    config_t held;
    model_config(held);
    config_reset();
    model_config(words);
    load_model_config(held);
  endfunction

  task automatic read_config(output config_t words);
    for (int k = 0; k < CONFIG_WORDS; k++) begin
      reg_read(config_address(k), words[k]);
    end
  endtask

  // Number of words that differ, with the first of them described
  function automatic int config_mismatches(config_t seen, config_t want, output string first);
    int count;
    count = 0;
    first = "";
    for (int k = 0; k < CONFIG_WORDS; k++) begin
      if (seen[k] !== want[k]) begin
        if (count == 0) begin
          first = $sformatf("register 0x%02h read 0x%08h, expected 0x%08h", config_address(k), seen[k], want[k]);
        end
        count++;
      end
    end
    return count;
  endfunction

  // MODEL SELF-CHECK
  // Hand-worked cases, run before the design is started.
  function automatic void expect_value(string name, longint got, longint want);
    if (got != want) begin
      fail($sformatf("model case %s: %0d, worked value %0d", name, got, want));
    end
  endfunction

  function automatic void check_model_cases();
    projection_t p;
    logic [63:0] record;
    config_reset();
    core_reset();

    p = project(stimulus::surfel_word(256, 0, 0, 0, 0, 0));
    expect_value("(1,0,0) column", p.column, 0);
    expect_value("(1,0,0) key", p.key, 16);
    expect_value("(1,0,0) row", p.row, 63);
    expect_value("(1,0,0) outside", p.outside, 0);
    p = project(stimulus::surfel_word(-256, 0, 0, 0, 0, 0));
    expect_value("(-1,0,0) column", p.column, 63);
    p = project(stimulus::surfel_word(0, 256, 0, 0, 0, 0));
    expect_value("(0,1,0) column", p.column, 31);
    p = project(stimulus::surfel_word(0, -256, 0, 0, 0, 0));
    expect_value("(0,-1,0) column", p.column, 96);
    p = project(stimulus::surfel_word(256, 256, 0, 0, 0, 0));
    expect_value("(1,1,0) column", p.column, 15);
    p = project(stimulus::surfel_word(-256, -1, 0, 0, 0, 0));
    expect_value("(-1,-0.004,0) column", p.column, 64);
    p = project(stimulus::surfel_word(256, -12, 0, 0, 0, 0));
    expect_value("(1,-0.05,0) column", p.column, 127);
    p = project(stimulus::surfel_word(256, 13, 0, 0, 0, 0));
    expect_value("t = 50 column", p.column, 1);
    p = project(stimulus::surfel_word(256, 0, 256, 0, 0, 0));
    expect_value("45 degrees up elevation", p.elevation, 1048575);
    expect_value("45 degrees up outside", p.outside, 1);
    p = project(stimulus::surfel_word(256, 0, -128, 0, 0, 0));
    expect_value("down elevation", p.elevation, -262144);
    expect_value("down key", p.key, 20);
    expect_value("down outside", p.outside, 1);
    p = project(stimulus::surfel_word(0, 0, 500, 0, 0, 0));
    expect_value("x = y = 0 outside", p.outside, 1);
    p = project(stimulus::surfel_word(32767, 32767, 32767, 0, 0, 0));
    expect_value("saturated key", p.key, 65535);

    // a ring table of edges 0, 1000, 2000 .. and the search
    for (int r = 0; r < ROWS; r++) begin
      ring_edge[r] = r * 1000;
    end
    ring_top = 64000;
    p = project(stimulus::surfel_word(1024, 0, 33, 0, 0, 0));
    expect_value("elevation 1089", p.elevation, 1089);
    expect_value("row of 1089", p.row, 1);
    p = project(stimulus::surfel_word(1024, 0, 0, 0, 0, 0));
    expect_value("row of 0", p.row, 0);
    p = project(stimulus::surfel_word(1024, 0, 256, 0, 0, 0));
    expect_value("elevation 65536", p.elevation, 65536);
    expect_value("above the top target", p.outside, 1);
    expect_value("row above the top", p.row, 63);
    config_reset();

    // association with J rounding and truncation toward minus infinity
    image_valid[0] = 1'b1;
    image_id[0] = 7;
    surfel_q[7] = '{256, 0, 0};
    surfel_n[7] = '{2047, 0, 0};
    dist_sq = 65600;
    associate_started();
    record = take_pixel(100, 1'b1, {16'd8, 16'd0, 16'd512}, {12'd0, 12'd0, 12'd2047});
    expect_value("residual", $signed(record[47:32]), 255);
    expect_value("weight", record[55:48], 16);
    expect_value("flags", record[29:26], 4'b1111);
    expect_value("id", record[25:16], 7);
    expect_value("H33", accumulator[15], 523776);
    expect_value("b3", accumulator[24], 65248);
    expect_value("e", accumulator[27], 8128);
    expect_value("H11 of J1 = 1", accumulator[6], 0);
    expect_value("H13", accumulator[8], 255);
    expect_value("b1", accumulator[22], 31);
    expect_value("index cleared", image_valid[0], 0);

    image_valid[1] = 1'b1;
    image_id[1] = 3;
    surfel_q[3] = '{256, 0, 0};
    surfel_n[3] = '{2047, 0, 0};
    accumulator[27] = 0;
    record = take_pixel(102, 1'b0, {16'd0, 16'd0, 16'd0}, {12'd0, 12'd0, 12'd2047});
    expect_value("negative residual", $signed(record[47:32]), -256);
    expect_value("weight at 256", record[55:48], 16);
    expect_value("pixel index", record[12:0], 1);
    expect_value("e of -256", accumulator[27], 8192);

    record = take_pixel(103, 1'b0, '0, '0);
    expect_value("spacing error", record[13], 1);
    expect_value("spacing count", spacing_count, 1);
    record = take_pixel(105, 1'b1, '0, '0);
    expect_value("framing flag", record[14], 1);
    expect_value("framing pixel index", record[12:0], 2);
    expect_value("miss", record[26], 0);

    expect_value("saturation high", saturate(ACC_MAX + 5, 40), ACC_MAX);
    expect_value("saturation low", saturate(ACC_MIN - 5, 40), ACC_MIN);
    expect_value("J half up", (longint'(8192) + 8192) >>> 14, 1);
    expect_value("J minus half up", (longint'(-8192) + 8192) >>> 14, 0);
    expect_value("J minus", (longint'(-8193) + 8192) >>> 14, -1);
    config_reset();
    core_reset();
  endfunction

  // POWER-ON
  task automatic power_on();
    logic [31:0] id_value;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_cycle = 0;
    core_reset();
    config_reset();
    repeat (8) @(negedge cfg_clk);
    checking = 1'b1;
    cfg_checking = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge cfg_clk);
    @(negedge clk);
    core_reset_release();
    reg_read(ADDR_ID, id_value);
    interval = int'(id_value[2:0]);
    assoc_interval = interval;
    if (id_value[31:8] !== 24'h5A1C01 || interval < 1 || interval > 4) begin
      fail($sformatf("ID register 0x%08h", id_value));
      interval = 2;
      assoc_interval = 2;
    end
    wait_sweep();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endtask

  // TILE BUILDERS
  task automatic build_spread(int count);
    tile.delete();
    for (int i = 0; i < count; i++) begin
      tile.push_back(stimulus::random_surfel());
    end
  endtask

  // TESTS
  task automatic test_workload();
    int assoc_cycles;
    write_ring_table(0);
    build_spread(TILE_SURFELS);
    surfel_rate = 100;
    pixel_profile = PROFILE_NEAR;
    pixel_gap_max = 0;
    run_tile();
    check_render_limit("workload");
    assoc_cycles = int'(last_record_cycle - first_pixel_cycle);
    check_results();
    check_counters();
    $display("FIGURE render_cycles %0d", render_cycles);
    $display("FIGURE assoc_cycles %0d", assoc_cycles);
    $display("FIGURE assoc_interval %0d", interval);
    $display("FIGURE pair_latency %0d", latency_seen);
    $display("workload: %0d records, %0d inliers", records_seen, result_inliers);
  endtask

  task automatic test_random();
    int count;
    int kind;
    int rendered;
    for (int t = 0; t < 2; t++) begin
      kind = stimulus::random_range(0, 9);
      write_ring_table((kind < 5) ? 0 : (kind < 8) ? 1 : 2);
      write_thresholds(stimulus::random_range(-2048, 2047) / ((stimulus::random_range(0, 3) == 0) ? 1 : 4) + 1200,
                       longint'(stimulus::random_range(1, 1 << 20)) * stimulus::random_range(1, 64), stimulus::random_range(0, 2000));
      count = stimulus::random_range(0, 3) == 0 ? stimulus::random_range(1, 1100) : stimulus::random_range(900, 1024);
      build_spread(count);
      for (int i = 0; i < count / 8; i++) begin
        tile[stimulus::random_range(0, count - 1)] = tile[stimulus::random_range(0, count - 1)];
      end
      for (int i = 0; i < count / 16; i++) begin
        tile[stimulus::random_range(0, count - 1)] = {$urandom, $urandom, $urandom, $urandom};
      end
      surfel_rate = stimulus::random_range(40, 100);
      idle_noise = 1'b1;
      pixel_profile = stimulus::random_range(0, 1);
      pixel_gap_max = stimulus::random_range(0, 2);
      fork
        begin
          // early pixels well inside a long render
          @(negedge clk);
          while (count >= 400 && !first_surfel_taken) begin
            @(negedge clk);
          end
          for (int i = 0; i < 6 && count >= 400; i++) begin
            drive_pixel(1'($urandom), {$urandom, 16'($urandom)}, {4'($urandom), $urandom});
            pixel_idle(interval + 2);
          end
        end
        send_surfels();
      join
      rendered = rendered_surfels;
      stream_pixels(PIXELS);
      wait_records();
      if (count == TILE_SURFELS && surfel_rate == 100) begin
        check_render_limit("random full-rate tile");
      end
      $display("random tile %0d: %0d surfels, %0d rendered, render %0d cycles, %0d inliers", t, count, rendered, render_cycles, result_inliers);
      check_results();
      check_counters();
      clear_status(32'h7);
    end
    idle_noise = 1'b0;
  endtask

  task automatic test_backtoback();
    logic [127:0] second [$];
    write_ring_table(0);
    write_thresholds(1500, 64'h0004_0000, 48);
    surfel_rate = 100;
    pixel_profile = PROFILE_NEAR;
    pixel_gap_max = 0;
    build_spread(TILE_SURFELS);
    run_tile();
    check_render_limit("back-to-back first");

    // results of the first tile read during the second, one-surfel tile
    tile.delete();
    tile.push_back(stimulus::aim_surfel(30, 40, 12.0, 0.5, 0.5, 0.2));
    fork
      run_tile();
      begin
        clk_cycles(200);
        if (map_ready !== 1'b1) begin
          fail("second tile not in its associate phase when its results were read");
        end
        check_results();
        clear_status(32'h1);
        reg_check(ADDR_STATUS);
        if (map_ready !== 1'b1) begin
          fail("first tile's results were not all read during the second tile");
        end
      end
    join
    check_results();
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] patterns [5];
    logic [31:0] value;
    logic [31:0] first_conflicts;
    logic [31:0] conflicts;
    bit done;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0010_0800};

    // reset values of every address
    for (int a = 0; a < 256; a++) begin
      reg_check(8'(a));
    end

    // read-write fields, masks and sign extension
    for (int k = 0; k < 6; k++) begin
      for (int a = ADDR_NORMAL_COS; a <= ADDR_RING_TOP; a++) begin
        reg_write_model(8'(a), (k < 5) ? patterns[k] : $urandom);
        reg_check(8'(a));
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int r = 0; r < ROWS; r++) begin
        reg_write_model(ADDR_RING + 8'(r), (k == 0) ? $urandom : patterns[k]);
      end
      for (int r = 0; r < ROWS; r++) begin
        reg_check(ADDR_RING + 8'(r));
      end
    end

    // read-only and unmapped addresses ignore writes
    for (int a = 0; a < 256; a++) begin
      if (a >= ADDR_NORMAL_COS && a <= ADDR_RING_TOP || a >= ADDR_RING && a < ADDR_RING + ROWS || a == ADDR_STATUS) begin
        continue;
      end
      if (a > 16 && a < 64 && a % 7 != 0 || a >= ADDR_RESULT && a % 3 != 0) begin
        continue;
      end
      reg_write_model(8'(a), 32'hFFFF_FFFF);
      reg_check(8'(a));
    end

    // STATUS write-one-to-clear
    reg_write_model(ADDR_STATUS, 32'hFFFF_FFF8);
    reg_check(ADDR_STATUS);
    reg_write_model(ADDR_STATUS, 32'h0000_0004);
    reg_check(ADDR_STATUS);

    // phase, tile counter and counters through a slow tile
    write_thresholds(1774, 64'h0001_0000, 32);
    write_ring_table(0);
    tile.delete();
    for (int i = 0; i < 1030; i++) begin
      tile.push_back(stimulus::aim_surfel(50, 9, 10.0 + 0.01 * real'(i % 50), 0.5, 0.5, 0.3));
    end
    surfel_rate = 100;
    pixel_profile = PROFILE_NEAR;
    pixel_gap_max = 0;
    fork
      run_tile();
      begin
        // the single-pixel tile renders at one surfel every two cycles
        while (!first_surfel_taken) begin
          @(negedge clk);
        end
        clk_cycles(400);
        reg_check(ADDR_STATUS);
        wait_map_ready();
        clk_cycles(100);
        reg_read(ADDR_CONFLICTS, first_conflicts);
        reg_check(ADDR_STATUS);
        check_counters();
        reg_check(ADDR_RESULT_TILE);
        reg_read(ADDR_CONFLICTS, conflicts);
        if (conflicts !== first_conflicts) begin
          fail($sformatf("render conflicts changed in the associate phase: %0d then %0d", first_conflicts, conflicts));
        end
        if (first_conflicts < TILE_SURFELS - 1 || first_conflicts > TILE_SURFELS + 4) begin
          fail($sformatf("render conflicts %0d for a single-pixel tile that rendered in %0d cycles", first_conflicts, render_cycles));
        end
        $display("registers: %0d conflicts over %0d render cycles", first_conflicts, render_cycles);
      end
    join
    check_results();
    check_counters();
    reg_check(ADDR_STATUS);
    reg_write_model(ADDR_STATUS, 32'h0000_0003);
    reg_check(ADDR_STATUS);
  endtask

  // Surfels on distinct pixels behind the sensor with normals along +x, where the
  // pixels of PROFILE_SATURATE sit 40,000 LSB further along x
  task automatic build_facing(int count);
    logic [127:0] word;
    tile.delete();
    for (int i = 0; i < count; i++) begin
      word = stimulus::aim_surfel(i % ROWS, 44 + i / ROWS, 60.0, 0.5, 0.5, 0.0);
      word[83:48] = {12'd0, 12'd0, 12'd2047};
      tile.push_back(word);
    end
  endtask

  task automatic test_saturate();
    logic [31:0] low_word;
    logic [31:0] high_word;
    write_ring_table(0);
    write_thresholds(1774, 64'hFFFF_FFFF, 16'hFFFF);
    surfel_rate = 100;
    pixel_gap_max = 0;
    pixel_profile = PROFILE_SATURATE;

    // e just below 2^32
    build_facing(4);
    run_tile();
    $display("saturate: first tile e = 0x%010h", result[27]);
    if (result[27] >= (64'sd1 <<< 32) || result[27] < (64'sd1 <<< 32) - (64'sd1 <<< 30)) begin
      fail("saturate: first tile's e is not just below 2^32");
    end
    check_results();

    // e crosses 2^32 between the reads of the low and high words, then saturates
    build_facing(700);
    fork
      run_tile();
      begin
        wait_map_ready();
        reg_read(ADDR_RESULT + 2 * 27, low_word);
        while (accumulator[27] < (64'sd1 <<< 32)) begin
          @(negedge clk);
        end
        clk_cycles(100);
        reg_read(ADDR_RESULT + 2 * 27 + 1, high_word);
        if ({high_word[7:0], low_word} !== result[27][39:0]) begin
          fail($sformatf("e read as 0x%02h_%08h across the running tile, result 0x%010h", high_word[7:0], low_word, result[27]));
        end
        $display("saturate: running e passed 2^32 between the reads");
      end
    join
    if (accumulator[27] != 0 || result[27] != ACC_MAX) begin
      fail($sformatf("saturate: second tile's e 0x%010h did not saturate", result[27]));
    end
    check_results();
    clear_status(32'h3);
    reg_check(ADDR_STATUS);

    distance_edges();
  endtask

  // DISTANCE GATE EDGES
  // Every pair has |d|^2 at DIST_SQ - 1, DIST_SQ or DIST_SQ + 1 and passes the normal gate. One
  // component of d is drawn with bits {2k+1, 2k, 2k-1} reading 011, for k = 1..7 and either sign
  // (k = 0 draws it freely), and the other two components make the sum of squares exact. A
  // negative component with 011 at k = 7 lies below -32,768 and is left out.
  task automatic distance_edges();
    localparam int LIMIT = 31500;       // |d| per axis, so that p = q + d fits in 16 bits
    localparam int REPEATS = 3;
    longint threshold;
    longint target;
    longint squares;
    int planned [int];                  // pixel to the pair's first component in offsets
    int offsets [$];                    // d_x, d_y, d_z of every pair
    int d [3];
    logic [127:0] word;
    logic [47:0] vertex;
    logic [35:0] normal;
    projection_t p;
    int value;
    int w;
    int u;
    int attempts;
    int pixel;
    int id;
    int other;
    longint component;
    longint normal_dot;
    longint position;
    int passing;
    bit found;

    // DIST_SQ is 2 mod 8, so that the three targets are 1, 2 and 3 mod 8. A target of 7 mod 8 is no
    // sum of three squares, and one of 0 mod 4 has only even components.
    threshold = 64'h5A00_0002 + 8 * longint'(stimulus::random_range(0, 21'h1F_FFFF));
    write_thresholds(1774, threshold, 32);
    surfel_rate = 100;
    pixel_gap_max = 0;
    passing = 0;
    tile.delete();

    // one pair per surfel, each surfel on a pixel of its own
    for (int axis = 0; axis < 3; axis++) begin
      for (int k = 0; k < 8; k++) begin
        for (int sign = 0; sign < 2; sign++) begin
          if (k == 7 && sign == 1) begin
            continue;
          end
          for (int offset = -1; offset <= 1; offset++) begin
            for (int r = 0; r < REPEATS; r++) begin
              target = threshold + offset;
              found = 1'b0;
              for (attempts = 0; attempts < 4000 && !found; attempts++) begin
                value = stimulus::random_range(1, LIMIT) * ((sign == 1) ? -1 : 1);
                if (k > 0 && stimulus::bit_triple(value, k) != 3'b011) begin
                  continue;
                end
                found = stimulus::two_squares(target - longint'(value) * value, LIMIT, w, u);
              end
              if (!found) begin
                fail($sformatf("distance edges: no d for axis %0d, bits at %0d, sign %0d, offset %0d", axis, k, sign, offset));
                continue;
              end
              other = stimulus::random_range(0, 1);
              d[axis] = value;
              d[(axis + 1 + other) % 3] = ($urandom % 2 == 0) ? w : -w;
              d[(axis + 2 - other) % 3] = ($urandom % 2 == 0) ? u : -u;
              squares = longint'(d[0]) * d[0] + longint'(d[1]) * d[1] + longint'(d[2]) * d[2];
              if (squares != target) begin
                fail($sformatf("distance edges: |d|^2 %0d for a target of %0d", squares, target));
              end

              do begin
                word = stimulus::aim_surfel(stimulus::random_range(0, ROWS - 1), stimulus::random_range(0, COLUMNS - 1),
                                            2.0 + 2.0 * stimulus::random_real(), 0.5, 0.5, 0.3);
                p = project(word);
                normal_dot = 0;
                for (int a = 0; a < 3; a++) begin
                  component = sign_extend(longint'(word[48 + 12 * a +: 12]), 12);
                  normal_dot += component * component;
                end
              end while (p.outside || planned.exists(pixel_of(p)) || normal_dot < longint'(normal_cos) * 2048);
              for (int a = 0; a < 3; a++) begin
                position = sign_extend(longint'(word[16 * a +: 16]), 16) + d[a];
                if (position < -32768 || position > 32767) begin
                  fail($sformatf("distance edges: p = q + d out of range on axis %0d", a));
                end
              end
              pixel = pixel_of(p);
              planned[pixel] = offsets.size();
              for (int a = 0; a < 3; a++) begin
                offsets.push_back(d[a]);
              end
              tile.push_back(word);
              if (offset <= 0) begin
                passing++;
              end
            end
          end
        end
      end
    end

    // the scan, with p = q + d and n_p = n_q at the planned pixels
    fork
      send_surfels();
      begin
        wait_map_ready();
        for (int i = 0; i < PIXELS; i++) begin
          if (planned.exists(i)) begin
            if (!image_valid[i]) begin
              fail($sformatf("distance edges: no surfel at planned pixel %0d", i));
            end
            id = image_id[i];
            for (int a = 0; a < 3; a++) begin
              vertex[16 * a +: 16] = 16'(surfel_q[id][a] + offsets[planned[i] + a]);
              normal[12 * a +: 12] = 12'(surfel_n[id][a]);
            end
          end else begin
            vertex = {$urandom, 16'($urandom)};
            normal = {4'($urandom), $urandom};
          end
          drive_pixel(i == 0, vertex, normal);
          pixel_idle(interval);
        end
      end
    join
    wait_records();
    $display("distance edges: %0d pairs at DIST_SQ 0x%08h, %0d inliers", planned.size(), threshold, result_inliers);
    if (result_inliers != passing) begin
      fail($sformatf("distance edges: the model counts %0d inliers, the pairs at or below DIST_SQ are %0d", result_inliers, passing));
    end
    check_results();
    clear_status(32'h1);
  endtask

  // Fails when a generated surfel misses the pixel that a case depends on
  function automatic void expect_pixel(string name, logic [127:0] word, int row, int column, bit outside);
    projection_t p;
    p = project(word);
    if (p.outside != outside || !outside && (p.row != row || p.column != column)) begin
      fail($sformatf("%s: surfel projects to row %0d column %0d outside %0b, case needs row %0d column %0d outside %0b",
                     name, p.row, p.column, p.outside, row, column, outside));
    end
  endfunction

  task automatic read_conflicts(output longint value);
    logic [31:0] word;
    reg_read(ADDR_CONFLICTS, word);
    value = longint'(word);
  endtask

  // Renders and scans a tile, then holds the conflict count to the render time
  task automatic render_case(string name, bit limited);
    longint conflicts_before;
    longint conflicts_after;
    read_conflicts(conflicts_before);
    run_tile();
    read_conflicts(conflicts_after);
    if (limited) begin
      check_render_limit(name);
    end
    if (conflicts_after - conflicts_before > render_cycles || conflicts_after < conflicts_before) begin
      fail($sformatf("%s: %0d render conflicts in %0d render cycles", name, conflicts_after - conflicts_before, render_cycles));
    end
    $display("%s: %0d surfels rendered in %0d cycles with %0d conflicts", name, tile.size(), render_cycles,
             conflicts_after - conflicts_before);
    check_results();
    clear_status(32'h1);
  endtask

  task automatic test_render_cases();
    int column;
    int row;
    int start;
    int bank;
    bit used [int];
    logic [127:0] word;
    projection_t p;
    int ranges [$];
    longint conflicts_before;
    longint conflicts_after;
    write_ring_table(0);
    surfel_rate = 100;
    pixel_profile = PROFILE_NEAR;
    pixel_gap_max = 0;

    // one column in random depth order, with ties on equal keys
    column = stimulus::random_range(0, COLUMNS - 1);
    tile.delete();
    for (int i = 0; i < TILE_SURFELS; i++) begin
      if (i > 16 && i % 8 == 3) begin
        tile.push_back(tile[stimulus::random_range(0, i - 1)]);
      end else begin
        tile.push_back(stimulus::aim_surfel(stimulus::random_range(0, ROWS - 1), column, 2.0 + 60.0 * stimulus::random_real(), 0.5, 0.5, 0.6));
      end
    end
    render_case("one column, random order", 1'b1);

    // one column near to far and far to near
    for (int order = 0; order < 2; order++) begin
      ranges.delete();
      for (int i = 0; i < TILE_SURFELS; i++) begin
        ranges.push_back(stimulus::random_range(200, 6000));
      end
      if (order == 0) begin
        ranges.sort();
      end else begin
        ranges.rsort();
      end
      column = stimulus::random_range(0, COLUMNS - 1);
      tile.delete();
      for (int i = 0; i < TILE_SURFELS; i++) begin
        tile.push_back(stimulus::aim_surfel(stimulus::random_range(0, ROWS - 1), column, real'(ranges[i]) / 100.0, 0.5, 0.5, 0.6));
      end
      render_case((order == 0) ? "one column, near to far" : "one column, far to near", 1'b1);
    end

    // runs of 32 up one pole
    tile.delete();
    for (int run = 0; run < TILE_SURFELS / 32; run++) begin
      column = stimulus::random_range(0, COLUMNS - 1);
      start = stimulus::random_range(0, 32);
      for (int i = 0; i < 32; i++) begin
        tile.push_back(stimulus::aim_surfel(start + i, column, 6.0 + 0.02 * real'(i), 0.5, 0.5, 0.3));
      end
    end
    render_case("pole runs", 1'b1);

    // runs of 32 along one wall
    tile.delete();
    for (int run = 0; run < TILE_SURFELS / 32; run++) begin
      row = stimulus::random_range(0, ROWS - 1);
      start = stimulus::random_range(0, COLUMNS - 1);
      for (int i = 0; i < 32; i++) begin
        tile.push_back(stimulus::aim_surfel(row, (start + i) % COLUMNS, 15.0 + 0.05 * real'(i), 0.5, 0.5, 0.3));
      end
    end
    render_case("wall runs", 1'b1);

    // three quarters in one column
    column = stimulus::random_range(0, COLUMNS - 1);
    tile.delete();
    for (int i = 0; i < TILE_SURFELS; i++) begin
      if (i < 3 * TILE_SURFELS / 4) begin
        tile.push_back(stimulus::aim_surfel(stimulus::random_range(0, ROWS - 1), column, 2.0 + 60.0 * stimulus::random_real(), 0.5, 0.5, 0.6));
      end else begin
        tile.push_back(stimulus::random_surfel());
      end
    end
    tile.shuffle();
    render_case("75% in one column", 1'b1);

    // a cluster on one pixel renders at one surfel every two cycles
    row = stimulus::random_range(0, ROWS - 1);
    column = stimulus::random_range(0, COLUMNS - 1);
    tile.delete();
    for (int i = 0; i < TILE_SURFELS; i++) begin
      tile.push_back(stimulus::aim_surfel(row, column, 10.0 + 0.5 * real'(stimulus::random_range(0, 40)), 0.5, 0.5, 0.3));
    end
    expect_pixel("cluster", tile[0], row, column, 1'b0);
    read_conflicts(conflicts_before);
    run_tile();
    read_conflicts(conflicts_after);
    $display("cluster on one pixel: %0d surfels rendered in %0d cycles with %0d conflicts", tile.size(), render_cycles,
             conflicts_after - conflicts_before);
    if (render_cycles < 2 * TILE_SURFELS - 2 || render_cycles > 2 * TILE_SURFELS + 64) begin
      fail($sformatf("cluster on one pixel: render took %0d cycles, one surfel every two cycles gives %0d",
                     render_cycles, 2 * TILE_SURFELS));
    end
    // every cycle between two issues to the one bank finds a surfel waiting
    if (conflicts_after - conflicts_before < TILE_SURFELS - 1 || conflicts_after - conflicts_before > TILE_SURFELS + 4) begin
      fail($sformatf("cluster on one pixel: %0d render conflicts in %0d cycles", conflicts_after - conflicts_before, render_cycles));
    end
    check_results();
    clear_status(32'h1);

    // Two thirds of the surfels go to bank class 0, so the queue fills behind that bank
    // and the other banks are served from deep in it. Every surfel has a pixel of its own,
    // so a depth test that is lost or issued twice shows in the scan.
    tile.delete();
    used.delete();
    while (tile.size() < TILE_SURFELS) begin
      bank = (stimulus::random_range(0, 99) < 65) ? 0 : stimulus::random_range(1, 3);
      row = stimulus::random_range(0, ROWS - 1);
      column = stimulus::random_range(0, COLUMNS - 1);
      column = (column & ~3) | ((bank - row) & 3);
      word = stimulus::aim_surfel(row, column, 5.0 + 50.0 * stimulus::random_real(), 0.5, 0.5, 0.3);
      p = project(word);
      if (p.outside || used.exists(pixel_of(p)) || (p.row + p.column) % 4 != bank) begin
        continue;
      end
      used[pixel_of(p)] = 1'b1;
      tile.push_back(word);
    end
    render_case("bank class 0 at two thirds, one surfel per pixel", 1'b0);
  endtask

  task automatic test_sizes();
    int column;
    write_ring_table(0);
    surfel_rate = 100;
    pixel_profile = PROFILE_NEAR;
    pixel_gap_max = 0;

    // tiles that end on dropped surfels; the one-surfel tile runs in backtoback
    build_spread(1025);
    run_tile();
    check_counters();
    check_results();
    build_spread(1100);
    run_tile();
    check_counters();
    check_results();
    clear_status(32'h3);

    // close surfels above the top edge and below the bottom edge in the columns of real edge rows
    tile.delete();
    for (int k = 0; k < 8; k++) begin
      column = 16 * k + 3;
      if (k % 2 == 0) begin
        tile.push_back(stimulus::angle_surfel(40.0, column, 3.0));
        tile.push_back(stimulus::aim_surfel(ROWS - 1, column, 20.0, 0.5, 0.5, 0.3));
        tile.push_back(stimulus::angle_surfel(15.3, column, 2.5));
        expect_pixel("above the top edge", tile[tile.size() - 3], 0, 0, 1'b1);
        expect_pixel("row 63", tile[tile.size() - 2], ROWS - 1, column, 1'b0);
        expect_pixel("just above the top edge", tile[tile.size() - 1], 0, 0, 1'b1);
      end else begin
        tile.push_back(stimulus::aim_surfel(0, column, 20.0, 0.5, 0.5, 0.3));
        tile.push_back(stimulus::angle_surfel(-40.0, column, 3.0));
        tile.push_back(stimulus::angle_surfel(-25.3, column, 2.5));
        expect_pixel("row 0", tile[tile.size() - 3], 0, column, 1'b0);
        expect_pixel("below the bottom edge", tile[tile.size() - 2], 0, 0, 1'b1);
        expect_pixel("just below the bottom edge", tile[tile.size() - 1], 0, 0, 1'b1);
      end
    end
    for (int i = 0; i < 200; i++) begin
      tile.push_back(stimulus::random_surfel());
    end
    run_tile();
    check_results();

    // tiles whose only surfel is never rendered
    tile.delete();
    tile.push_back(stimulus::angle_surfel(50.0, 20, 4.0));
    expect_pixel("one outside surfel", tile[0], 0, 0, 1'b1);
    run_tile();
    tile.delete();
    tile.push_back(stimulus::surfel_word(0, 0, 700, 0, 0, 2047));
    expect_pixel("x = y = 0", tile[0], 0, 0, 1'b1);
    run_tile();
    check_results();
    check_counters();

    edge_probes();
  endtask

  // Surfels a few millimetres from the sensor, where D has only a few bits and the last
  // bits of R depend on an exact floor. Each probe gets a ring edge at its elevation and
  // one above it, so an elevation that is one LSB off lands in the next or previous row.
  // For the chosen probes a division remainder off by two in the last steps changes R.
  task automatic edge_probes();
    localparam int PROBES = 31;
    localparam int CHOSEN = 8;
    int chosen [CHOSEN][3];
    int edges [ROWS];
    int sorted [$];                     // probe elevations, ascending
    int position;
    int q [3];
    int n [3];
    int count;
    bit clash;
    logic [127:0] word;
    projection_t p;
    chosen = '{'{2, 1, 1}, '{-3, 0, 2}, '{3, -2, -3}, '{4, 1, -3}, '{-5, -2, 1}, '{7, 6, -5}, '{8, -7, 4}, '{-9, 8, -5}};

    // straight below the sensor, so D = 0, with the smallest key and ID of the tile
    tile.delete();
    tile.push_back(stimulus::surfel_word(0, 0, -50, 0, 0, 2047));

    count = 0;
    while (count < PROBES) begin
      for (int a = 0; a < 3; a++) begin
        q[a] = (count < CHOSEN) ? chosen[count][a] : stimulus::random_range(-15, 15);
      end
      if (q[2] * q[2] >= q[0] * q[0] + q[1] * q[1]) begin
        continue;
      end
      stimulus::unit_normal(real'(-q[0]), real'(-q[1]), real'(-q[2]), 0.3, n[0], n[1], n[2]);
      word = stimulus::surfel_word(q[0], q[1], q[2], n[0], n[1], n[2]);
      p = project(word);
      clash = 1'b0;
      foreach (sorted[i]) begin
        if (sorted[i] - p.elevation < 2 && p.elevation - sorted[i] < 2) begin
          clash = 1'b1;
        end
      end
      if (clash || p.elevation > (1 << 20) - 3) begin
        if (count < CHOSEN) begin
          fail($sformatf("edge probes: chosen surfel %0d repeats an elevation or lies too high", count));
          count++;
        end
        continue;
      end
      position = 0;
      while (position < sorted.size() && sorted[position] < p.elevation) begin
        position++;
      end
      sorted.insert(position, p.elevation);
      tile.push_back(word);
      count++;
    end

    // edges E and E + 1 for every probe, between the lowest and highest legal values
    edges[0] = -(1 << 20);
    for (int k = 0; k < PROBES; k++) begin
      edges[2 * k + 1] = sorted[k];
      edges[2 * k + 2] = sorted[k] + 1;
    end
    edges[ROWS - 1] = (1 << 20) - 1;
    for (int r = 0; r < ROWS; r++) begin
      reg_write_model(ADDR_RING + 8'(r), 32'(edges[r]));
    end
    reg_write_model(ADDR_RING_TOP, 32'h000F_FFFF);

    expect_pixel("D = 0 below the sensor", tile[0], 0, 0, 1'b1);
    for (int i = 1; i <= PROBES; i++) begin
      p = project(tile[i]);
      if (p.outside || p.row % 2 != 1 || edges[p.row] != p.elevation) begin
        fail($sformatf("edge probes: surfel %0d at elevation %0d projects to row %0d outside %0b", i, p.elevation, p.row, p.outside));
      end
    end
    run_tile();
    check_results();
  endtask

  task automatic test_token();
    write_ring_table(0);
    surfel_rate = 100;
    pixel_profile = PROFILE_NEAR;
    pixel_gap_max = 0;

    // sixteen surfels on pixel (0,0) in bank 0, the last on pixel (0,1) in bank 1
    for (int variant = 0; variant < 2; variant++) begin
      tile.delete();
      for (int i = 0; i < 16; i++) begin
        tile.push_back(stimulus::aim_surfel(0, 0, 30.0 - 1.5 * real'(i), 0.5, 0.5, 0.3));
        expect_pixel("pixel (0,0)", tile[i], 0, 0, 1'b0);
      end
      if (variant == 0) begin
        tile.push_back(stimulus::aim_surfel(0, 1, 10.0, 0.5, 0.5, 0.3));
        expect_pixel("pixel (0,1)", tile[16], 0, 1, 1'b0);
      end else begin
        tile.push_back(stimulus::surfel_word(0, 0, -900, 0, 0, 2047));
      end
      run_tile();
      check_results();
      clear_status(32'h1);
    end

    // the next tile must find pixel (0,0) empty
    tile.delete();
    tile.push_back(stimulus::aim_surfel(1, 0, 10.0, 0.5, 0.5, 0.3));
    tile.push_back(stimulus::aim_surfel(0, 2, 10.0, 0.5, 0.5, 0.3));
    run_tile();
    check_results();
  endtask

  task automatic test_pixels();
    logic [47:0] vertex;
    logic [35:0] normal;
    bit first;
    int index;
    write_ring_table(0);
    surfel_rate = 100;
    pixel_profile = PROFILE_NEAR;
    build_spread(200);

    // early pixels in render, some with pixel_first
    fork
      send_surfels();
      begin
        while (!first_surfel_taken) begin
          @(negedge clk);
        end
        for (int k = 0; k < 12; k++) begin
          drive_pixel(k % 3 == 0, {$urandom, 16'($urandom)}, {4'($urandom), $urandom});
          pixel_idle(interval + 1);
        end
      end
    join
    wait_map_ready();

    // after map_ready and before pixel_first
    for (int k = 0; k < 10; k++) begin
      drive_pixel(1'b0, {$urandom, 16'($urandom)}, {4'($urandom), $urandom});
      pixel_idle(interval);
    end
    if (interval > 1) begin
      // a pixel_first too close to the previous pixel starts nothing
      drive_pixel(1'b0, '0, '0);
      pixel_idle(interval - 1);
      drive_pixel(1'b1, '0, '0);
      pixel_idle(interval);
      drive_pixel(1'b0, '0, '0);
      pixel_idle(interval);
    end else begin
      $display("pixels: spacing errors cannot occur at interval 1");
    end

    // the tile with framing errors and spacing bursts
    index = 0;
    first_pixel_cycle = cycle;
    while (index < PIXELS) begin
      stimulus::make_pixel(index, pixel_profile, vertex, normal);
      first = (index == 0 || index == 100 || index == 101 || index == 5000);
      drive_pixel(first, vertex, normal);
      index++;
      if (interval > 1 && (index == 201 || index == 3001 || index == 8191)) begin
        for (int k = 0; k < 3; k++) begin
          pixel_idle(interval - 1);
          drive_pixel(1'b0, {$urandom, 16'($urandom)}, {4'($urandom), $urandom});
        end
      end
      pixel_idle(interval);
    end

    // after the tile's end
    clk_cycles(8);
    for (int k = 0; k < 10; k++) begin
      drive_pixel(k == 0, {$urandom, 16'($urandom)}, {4'($urandom), $urandom});
      pixel_idle(interval + 3);
    end
    wait_records();
    check_counters();
    check_results();
    $display("pixels: early %0d, framing %0d, spacing %0d", early_count, framing_count, spacing_count);
    if (framing_count != 3 || early_count < 20) begin
      fail("pixels: the case did not produce its early pixels and framing errors");
    end
  endtask

  // CORE RESET TRIALS
  // Early pixels stream and a register access is in flight until rst_n falls, just before a rising
  // edge of clk (clock_edge 0), just after one (1) or on a falling edge (2), one to four clk cycles
  // after a falling edge of cfg_clk. A pulse shorter than one clk cycle may be missed by the
  // synchronizer, and then it must change nothing at all.
  task automatic core_reset_trial(int trial, real length, int clock_edge);
    config_t seen;
    config_t want;
    string first;
    string label;
    logic [7:0] target;
    logic [31:0] value;
    logic [31:0] read_value;
    logic [31:0] conflicts_before;
    logic [31:0] conflicts_after;
    longint fall_cycle;
    real margin;
    bit required;
    bit effect;
    bit stop;
    bit done;
    int delay;
    int count;

    required = (length >= 1.0);
    delay = (trial * 7) % 40;
    margin = 0.1 * period_ns;
    label = $sformatf("core reset of %0.1f cycles (trial %0d, edge %0d, %0d cycles after the request)", length, trial, clock_edge, delay);

    wait_sweep();
    clear_status(32'h4);
    reg_read(ADDR_CONFLICTS, conflicts_before);
    target = config_address((trial * 5) % CONFIG_WORDS);
    value = 32'h0000_0400 + 32'(trial * 16);

    // the phase against cfg_clk moves by one clk cycle per trial
    @(negedge cfg_clk);
    clk_cycles(1 + trial % 4);
    stop = 1'b0;
    effect = required;
    fork
      begin
        if (trial % 2 == 0) begin
          reg_access(1'b1, target, value, read_value, done, 1'b1);
        end else begin
          reg_access(1'b0, target, 32'h0, read_value, done, 1'b1, 1'b1);
        end
        if (!done) begin
          fail($sformatf("%s: the access in flight was not completed", label));
        end
      end
      begin
        @(negedge clk);
        while (!stop) begin
          drive_pixel(1'b0, {$urandom, 16'($urandom)}, {4'($urandom), $urandom});
          pixel_idle(interval + 1);
        end
      end
      begin
        clk_cycles(delay);
        if (clock_edge == 0) begin
          #(0.5 * period_ns - margin);
        end else if (clock_edge == 1) begin
          #(0.5 * period_ns + margin);
        end
        stop = 1'b1;
        if (required) begin
          core_reset_assert();
          #(length * period_ns);
          core_reset_release();
        end else begin
          fall_cycle = cycle;
          reset_window_end = cycle + RESET_CAPTURE_CYCLES + 4;
          rst_n = 1'b0;
          #(length * period_ns);
          rst_n = 1'b1;
          clk_cycles(RESET_CAPTURE_CYCLES + 2);

          // the core was rendering with an empty queue, so surfel_ready shows whether the reset acted
          effect = (surfel_ready === 1'b0);
          if (effect) begin
            if (last_record_cycle >= fall_cycle + RESET_CAPTURE_CYCLES) begin
              fail($sformatf("%s: record %0d cycles after rst_n fell, after the reset had acted", label, last_record_cycle - fall_cycle));
            end
            core_reset();
            pending.delete();
            expected.delete();
            reset_assert_cycle = fall_cycle;
            reset_release_cycle = fall_cycle;
            quiet_reported = 1'b0;
            sweep_seen = 1'b0;
            map_ready_seen = 1'b0;
            first_surfel_taken = 1'b0;
            render_done = 1'b0;
          end
          $display("%0s: %0s", label, effect ? "taken as a reset" : "missed by the synchronizer");
        end
      end
    join

    // a missed pulse starts no sweep later either
    if (effect) begin
      wait_sweep();
    end else begin
      for (int c = 0; c < SWEEP_CYCLES + 64; c++) begin
        @(negedge clk);
        if (surfel_ready !== 1'b1) begin
          fail($sformatf("%s: surfel_ready fell %0d cycles after a pulse that did not reset the core at once", label, cycle - fall_cycle));
          break;
        end
      end
    end
    wait_records();

    // core state cleared, or left as it was
    reg_check(ADDR_STATUS);
    check_counters();
    reg_read(ADDR_CONFLICTS, conflicts_after);
    if (effect && conflicts_after !== 32'h0 || !effect && conflicts_after !== conflicts_before) begin
      fail($sformatf("%s: render conflicts %0d, before the reset %0d", label, conflicts_after, conflicts_before));
    end
    if (trial % 4 == 0 || !required) begin
      check_results();
    end

    // configuration untouched
    read_config(seen);
    model_config(want);
    count = config_mismatches(seen, want, first);
    if (count > 0) begin
      fail($sformatf("%s: %0d configuration registers changed, first %s", label, count, first));
      load_model_config(seen);
    end
  endtask

  task automatic core_reset_sweep();
    real lengths [6];
    int trial;
    lengths = '{1.0, 2.0, 3.0, 4.0, 5.0, 20.0};
    trial = 0;

    // pulses shorter than a clk cycle, across a rising edge and between two
    for (int clock_edge = 0; clock_edge < 2; clock_edge++) begin
      core_reset_trial(trial, 0.3, clock_edge);
      trial++;
    end
    foreach (lengths[i]) begin
      for (int clock_edge = 0; clock_edge < 3; clock_edge++) begin
        core_reset_trial(trial, lengths[i], clock_edge);
        trial++;
      end
    end
  endtask

  // CONFIGURATION RESET TRIALS
  // A write is raised, and cfg_rst_n falls some cfg_clk cycles later at an edge numbered as for
  // the core reset but on cfg_clk. The host drops the request at the reset, or holds it past the
  // release and then lowers it. Either way a new read follows, in the cycle of the release or after
  // a quiet spell. A pulse shorter than one cfg_clk cycle may be missed by the synchronizer, and
  // then the write must complete as if there had been no pulse.
  task automatic cfg_reset_trial(int trial, real length, int clock_edge, int delay, bit hold, bit retry_at_once);
    config_t words_before;
    config_t reset_words;
    config_t kept_words;
    config_t seen;
    string label;
    string reset_first;
    string kept_first;
    logic [7:0] target;
    logic [31:0] value;
    logic [31:0] first_read;
    logic [31:0] ack_data;
    logic previous_ack;
    logic previous_request;
    real cfg_period;
    real margin;
    real fall_time;
    bit required;
    bit fell;
    bit acked;
    bit late_ack;
    bit ack_reported;
    bit stop;
    bit done;
    bit reset_outcome;
    bit kept_outcome;
    int target_word;
    int after_fall;
    int after_release;
    int hold_cycles;
    int reset_count;
    int kept_count;

    cfg_period = 4.0 * period_ns;
    margin = 0.025 * cfg_period;
    required = (length >= 1.0);
    label = $sformatf("configuration reset of %0.1f cycles (trial %0d, edge %0d, %0d cycles after the write, request %0s)",
                      length, trial, clock_edge, delay, hold ? "held" : "dropped");

    // cfg_clk moves a quarter clk period against clk
    cfg_slip_ns = 0.25 * period_ns;
    repeat (2) @(negedge cfg_clk);

    // every threshold and four ring rows away from their reset values
    reg_write_model(ADDR_NORMAL_COS, 32'h0000_0500 + 32'(trial));
    reg_write_model(ADDR_DIST_SQ, 32'h00A0_0000 + 32'(trial));
    reg_write_model(ADDR_HUBER_K, 32'h0000_0100 + 32'(trial));
    reg_write_model(ADDR_RING_TOP, 32'h0001_2340 + 32'(trial));
    for (int j = 0; j < 4; j++) begin
      reg_write_model(ADDR_RING + 8'((4 * trial + j) % ROWS), 32'h0000_1000 * 32'(j + 1) + 32'(trial));
    end
    model_config(words_before);
    reset_config_words(reset_words);

    target_word = (trial % 5 < 4) ? trial % 5 : 4 + (4 * trial) % ROWS;
    target = config_address(target_word);
    value = (target_word < 4) ? 32'h0000_0300 + 32'(trial) : 32'h0000_7700 + 32'(trial);

    fell = 1'b0;
    acked = 1'b0;
    late_ack = 1'b0;
    ack_reported = 1'b0;
    stop = 1'b0;
    after_fall = 0;
    after_release = 0;
    hold_cycles = required ? 1 + trial % 6 : 40;
    ack_data = '0;
    first_read = '0;
    // both processes below take the fall and release times from here, so that neither waits on the other
    @(negedge cfg_clk);
    fall_time = $realtime + real'(delay) * cfg_period + ((clock_edge == 0) ? 0.5 * cfg_period - margin :
                                                         (clock_edge == 1) ? 0.5 * cfg_period + margin : 0.0);
    fork
      // host
      begin
        reg_write = 1'b1;
        reg_addr = target;
        reg_wdata = value;
        reg_req = 1'b1;
        ack_expected = 1'b1;
        previous_ack = reg_ack;
        forever begin
          @(negedge cfg_clk);
          previous_request = reg_req;
          fell = ($realtime >= fall_time - 0.001);
          if ($realtime > fall_time + 0.001) begin
            after_fall++;
          end
          if ($realtime > fall_time + length * cfg_period + 0.001) begin
            after_release++;
          end

          // from the synchronized reset on, reg_ack stays low until a new request
          if (fell && after_fall >= RESET_CAPTURE_CYCLES) begin
            if (reg_ack === 1'b1 && previous_ack !== 1'b1) begin
              late_ack = 1'b1;
            end
            if (required) begin
              ack_expected = 1'b0;
              if (reg_ack !== 1'b0 && !ack_reported) begin
                ack_reported = 1'b1;
                fail($sformatf("%s: reg_ack %b %0d cfg_clk cycles after cfg_rst_n fell, with no request since", label, reg_ack, after_fall));
              end
            end
          end

          if (reg_req === 1'b1 && reg_ack === 1'b1) begin
            acked = 1'b1;
            ack_data = reg_rdata;
            reg_req = 1'b0;
          end else if (reg_req === 1'b1 && fell && !hold) begin
            reg_req = 1'b0;
          end else if (reg_req === 1'b1 && fell && after_release >= hold_cycles) begin
            reg_req = 1'b0;
          end
          previous_ack = reg_ack;
          // The retry may rise in the very cycle of the release, because the pulse process
          // and this one wake on the same edge and the release time is known from the fall.
          if ($realtime >= fall_time + length * cfg_period - 0.001 && previous_request === 1'b0 && reg_ack === 1'b0 &&
              (retry_at_once || after_release >= 16)) begin
            break;
          end
          if (after_release > 200) begin
            fail($sformatf("%s: reg_ack still high 200 cfg_clk cycles after the release", label));
            break;
          end
        end

        // a new request, at once or after a quiet spell
        reg_access(1'b0, target, 32'h0, first_read, done, 1'b1);
        stop = 1'b1;
      end

      // reset pulse
      begin
        if (fall_time > $realtime) begin
          #(fall_time - $realtime);
        end
        cfg_rst_n = 1'b0;
        #(length * cfg_period);
        cfg_rst_n = 1'b1;
      end

      // early pixels through the core, which stays in render with an empty queue
      begin
        @(negedge clk);
        while (!stop) begin
          drive_pixel(1'b0, {$urandom, 16'($urandom)}, {4'($urandom), $urandom});
          pixel_idle(interval + 1);
        end
      end
      begin
        while (!stop) begin
          @(negedge clk);
          if (surfel_ready !== 1'b1 || map_ready !== 1'b0) begin
            fail($sformatf("%s: surfel_ready %b map_ready %b in an idle render", label, surfel_ready, map_ready));
            break;
          end
        end
      end
    join
    wait_records();

    if (acked && ack_data !== 32'h0) begin
      fail($sformatf("%s: reg_rdata 0x%08h with the acknowledge of the write", label, ack_data));
    end

    // every configuration register at its reset value, or with no trace of the pulse
    read_config(seen);
    kept_words = words_before;
    if (acked) begin
      kept_words[target_word] = value;
    end
    reset_count = config_mismatches(seen, reset_words, reset_first);
    kept_count = config_mismatches(seen, kept_words, kept_first);
    reset_outcome = (reset_count == 0 && first_read === reset_words[target_word] && !late_ack);
    kept_outcome = (kept_count == 0 && first_read === kept_words[target_word] && acked);
    if (required) begin
      if (reset_count > 0) begin
        fail($sformatf("%s: %0d configuration registers not at their reset values, first %s", label, reset_count, reset_first));
      end
      if (first_read !== reset_words[target_word]) begin
        fail($sformatf("%s: the first read of 0x%02h after the release returned 0x%08h, reset value 0x%08h",
                       label, target, first_read, reset_words[target_word]));
      end
      if (late_ack && !ack_reported) begin
        fail($sformatf("%s: reg_ack rose after the reset with no new request", label));
      end
    end else begin
      if (!reset_outcome && !kept_outcome) begin
        fail($sformatf("%s: partial effect, write %s, first read 0x%08h, %0d registers off their reset values (first %s), %0d off the values before (first %s)",
                       label, acked ? "acknowledged" : "not acknowledged", first_read, reset_count, reset_first, kept_count, kept_first));
      end
      $display("%0s: %0s", label, reset_outcome ? "taken as a reset" : kept_outcome ? "missed by the synchronizer" : "partial");
    end
    load_model_config(seen);

    // the core went on untouched
    reg_check(ADDR_STATUS);
    reg_check(ADDR_EARLY);
  endtask

  task automatic cfg_reset_sweep();
    real lengths [5];
    int trial;
    lengths = '{2.0, 3.0, 4.0, 5.0, 12.0};
    trial = 0;

    // pulses shorter than a cfg_clk cycle, across a rising edge and between two
    for (int clock_edge = 0; clock_edge < 2; clock_edge++) begin
      for (int k = 0; k < 2; k++) begin
        cfg_reset_trial(trial, (k == 0) ? 0.3 : 0.6, clock_edge, 3 * trial, 1'b1, k[0]);
        trial++;
      end
    end

    // one cycle at every step of the handshake and every edge, dropping or holding the request
    for (int delay = 0; delay < 10; delay++) begin
      for (int clock_edge = 0; clock_edge < 3; clock_edge++) begin
        for (int hold = 0; hold < 2; hold++) begin
          cfg_reset_trial(trial, 1.0, clock_edge, delay, hold[0], trial[1]);
          trial++;
        end
      end
    end

    // longer pulses with the edge, the step and the host behaviour rotating
    foreach (lengths[i]) begin
      for (int k = 0; k < 4; k++) begin
        cfg_reset_trial(trial, lengths[i], trial % 3, (3 * k + i) % 10, trial[0], trial[1]);
        trial++;
      end
    end
  endtask

  task automatic test_core_reset();
    logic [127:0] saved [$];
    logic [31:0] value;
    bit done;
    int kind;
    real offset;
    write_ring_table(0);
    write_thresholds(1600, 64'h0003_0000, 40);
    surfel_rate = 100;
    pixel_profile = PROFILE_NEAR;
    pixel_gap_max = 0;
    build_spread(TILE_SURFELS);
    saved = tile;
    clear_status(32'h4);

    // core reset at pixel 4,000 with the scan streaming on through the reset
    fork
      send_surfels();
      stream_pixels(PIXELS);
      begin
        wait_map_ready();
        while (pixel_index < 4000) begin
          @(negedge clk);
        end
        core_reset_assert();
        clk_cycles(7);
        pixel_abort = 1'b1;
        clk_cycles(1);
        core_reset_release();
      end
    join
    wait_sweep();
    check_configuration();
    reg_check(ADDR_STATUS);
    check_counters();
    check_results();
    clear_status(32'h4);

    // the point processor sends the tile again
    tile = saved;
    run_tile();
    check_render_limit("tile after a core reset");
    check_results();
    check_counters();

    // core reset in mid-render
    build_spread(TILE_SURFELS);
    saved = tile;
    fork
      send_surfels();
      begin
        while (surfels_taken < 500) begin
          @(negedge clk);
        end
        core_reset_pulse(6);
      end
    join
    wait_sweep();
    tile = saved;
    run_tile();
    check_render_limit("tile after a reset in render");
    check_results();

    // core reset between surfel_last and pixel_first
    build_spread(600);
    saved = tile;
    send_surfels();
    wait_map_ready();
    clk_cycles(30);
    core_reset_pulse(6);
    wait_sweep();
    tile = saved;
    run_tile();
    check_results();
    check_counters();

    // rst_n pulses from below one clk cycle upward, across pixels and a register access
    core_reset_sweep();

    // rst_n swept across a register access
    for (int step = 0; step < 70; step++) begin
      wait_sweep();
      clk_cycles(4);
      if (step == 23 || step == 47) begin
        cfg_slip_ns = 0.45 * period_ns;
      end
      kind = step % 3;
      offset = (-9.0 + 0.35 * real'(step)) * period_ns;
      // the request rises four cfg_clk cycles after the fork
      @(negedge cfg_clk);
      fork
        begin
          repeat (3) @(negedge cfg_clk);
          if (kind == 0) begin
            reg_check(ADDR_DIST_SQ);
          end else if (kind == 1) begin
            reg_write_model(ADDR_HUBER_K, 32'(100 + step));
          end else begin
            reg_check(ADDR_ID);
          end
        end
        begin
          #(16.0 * period_ns + offset);
          core_reset_assert();
          #(8.0 * period_ns);
          core_reset_release();
        end
      join
      if (offset <= -3.0 * period_ns && last_ack_cycle < reset_release_cycle + SWEEP_CYCLES) begin
        fail($sformatf("request raised in the core reset was acknowledged %0d cycles after the release, before the sweep ended",
                       last_ack_cycle - reset_release_cycle));
      end
      if (kind == 1) begin
        reg_check(ADDR_HUBER_K);
      end
    end

    // an access in the first cfg_clk cycle after the core reset ends
    wait_sweep();
    @(negedge cfg_clk);
    core_reset_assert();
    repeat (3) @(negedge cfg_clk);
    core_reset_release();
    reg_access(1'b1, ADDR_DIST_SQ, 32'h0000_7777, value, done, 1'b1);
    if (last_ack_cycle < reset_release_cycle + SWEEP_CYCLES) begin
      fail("access in the first cycle after the core reset was served before the sweep ended");
    end
    reg_check(ADDR_DIST_SQ);
    reg_check(ADDR_STATUS);

    // in test mode the reset pins bypass their synchronizers
    wait_sweep();
    reg_write_model(ADDR_HUBER_K, 32'h0000_0077);
    @(negedge clk);
    dft_test_mode = 1'b1;
    reg_check(ADDR_HUBER_K);
    @(negedge clk);
    core_reset_assert();
    @(negedge clk);
    if (surfel_ready !== 1'b0) begin
      fail("surfel_ready still high in the cycle after rst_n fell in test mode");
    end
    clk_cycles(3);
    core_reset_release();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    config_reset();
    @(negedge cfg_clk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high in the cycle after cfg_rst_n fell in test mode");
    end
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    // the released port serves accesses while test mode is still on
    reg_access(1'b1, ADDR_HUBER_K, 32'h0000_0155, value, done, 1'b1);
    reg_check(ADDR_HUBER_K);
    reg_check(ADDR_RING_TOP);
    repeat (3) @(negedge cfg_clk);
    dft_test_mode = 1'b0;
    wait_sweep();
    reg_check(ADDR_HUBER_K);
    reg_check(ADDR_STATUS);
  endtask

  task automatic config_reset_pulse(int length);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    host_abort = 1'b1;
    reg_req = 1'b0;
    ack_expected = 1'b0;
    config_reset();
    repeat (length) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic test_cfg_reset();
    write_ring_table(0);
    surfel_rate = 100;
    pixel_profile = PROFILE_NEAR;
    pixel_gap_max = 0;
    clear_status(32'h4);
    build_spread(TILE_SURFELS);

    // configuration reset in mid-association, with the thresholds at their reset values
    fork
      begin
        fork
          send_surfels();
          begin
            while (!first_surfel_taken) begin
              @(negedge clk);
            end
            for (int k = 0; k < 5; k++) begin
              drive_pixel(1'b0, '0, '0);
              pixel_idle(interval + 1);
            end
          end
        join
        stream_pixels(PIXELS);
      end
      begin
        wait_map_ready();
        while (pixel_index < 3000) begin
          @(negedge clk);
        end
        fork
          begin
            for (int r = 0; r < ROWS && !host_abort; r++) begin
              reg_write_model(ADDR_RING + 8'(r), 32'h0000_1234);
            end
          end
          begin
            repeat (37) @(negedge cfg_clk);
            config_reset_pulse(6);
          end
        join
        host_abort = 1'b0;
        check_configuration();
        reg_check(ADDR_STATUS);
        check_counters();
      end
    join
    wait_records();
    check_results();
    check_counters();

    cfg_reset_sweep();
    check_results();
    check_counters();

    // the core runs a tile with the configuration that the last reset left
    build_spread(300);
    run_tile();
    check_results();
  endtask

  task automatic run_named_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "backtoback": test_backtoback();
      "registers": test_registers();
      "saturate": test_saturate();
      "render_cases": test_render_cases();
      "sizes": test_sizes();
      "token": test_token();
      "pixels": test_pixels();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    errors = 0;
    checking = 1'b0;
    cfg_checking = 1'b0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    interval = 2;
    core_in_reset = 1'b1;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    reset_window_end = 0;
    records_to_drop = 1'b0;
    quiet_reported = 1'b0;
    sweep_seen = 1'b0;
    map_ready_seen = 1'b0;
    map_ready_fall_deadline = 0;
    first_surfel_cycle = 0;
    first_surfel_taken = 1'b0;
    last_surfel_cycle = 0;
    render_cycles = 0;
    render_done = 1'b0;
    first_pixel_cycle = 0;
    last_record_cycle = 0;
    latency_seen = -1;
    latency_reported = 1'b0;
    records_seen = 0;
    surfel_rate = 100;
    surfel_abort = 1'b0;
    pixel_abort = 1'b0;
    idle_noise = 1'b0;
    pixel_profile = PROFILE_NEAR;
    pixel_gap_max = 0;
    host_abort = 1'b0;
    ack_expected = 1'b0;
    reg_ack_seen = 1'b0;
    last_ack_cycle = 0;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    surfel_valid = 1'b0;
    surfel_last = 1'b0;
    surfel_data = '0;
    pixel_valid = 1'b0;
    pixel_first = 1'b0;
    pixel_vertex = '0;
    pixel_normal = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    dft_scan_en = 1'b0;
    dft_test_mode = 1'b0;
    dft_scan_in = '0;

    check_model_cases();
    #(period_ns * 0.1);
    power_on();
    run_named_test();
    clk_cycles(20);
    finish_run();
  end

endmodule
