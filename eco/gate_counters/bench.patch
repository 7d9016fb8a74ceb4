--- a/tb/saluzzo_model_pkg.sv
+++ b/tb/saluzzo_model_pkg.sv
@@ -28,8 +28,10 @@
   localparam logic [7:0] ADDR_RESULT = 8'h80;
   localparam logic [7:0] ADDR_RESULT_INLIERS = 8'hB8;
   localparam logic [7:0] ADDR_RESULT_TILE = 8'hB9;
+  localparam logic [7:0] ADDR_RESULT_NORMAL_REJECTS = 8'hBA;
+  localparam logic [7:0] ADDR_RESULT_DISTANCE_REJECTS = 8'hBB;
 
-  localparam logic [31:0] ID_UPPER = 32'h5A1C_0100;
+  localparam logic [31:0] ID_UPPER = 32'h5A1C_0200;  // version 0x02, gate reject counts
   localparam int NORMAL_COS_RESET = 'h6EE;
   localparam longint DIST_SQ_RESET = 'h0001_0000;
   localparam int HUBER_K_RESET = 'h0020;
@@ -83,8 +85,12 @@
   // ACCUMULATION AND RESULTS
   longint accumulator [TERMS];
   int inliers;
+  int normal_rejects;
+  int distance_rejects;
   longint result [TERMS];
   int result_inliers;
+  int result_normal_rejects;
+  int result_distance_rejects;
   int result_tile;
   bit results_ready;
   bit overrun;
@@ -147,7 +153,11 @@
       result[t] = 0;
     end
     inliers = 0;
+    normal_rejects = 0;
+    distance_rejects = 0;
     result_inliers = 0;
+    result_normal_rejects = 0;
+    result_distance_rejects = 0;
     result_tile = 0;
     results_ready = 1'b0;
     overrun = 1'b0;
@@ -321,8 +331,12 @@
       accumulator[t] = 0;
     end
     result_inliers = inliers;
+    result_normal_rejects = normal_rejects;
+    result_distance_rejects = distance_rejects;
     result_tile = tile_counter;
     inliers = 0;
+    normal_rejects = 0;
+    distance_rejects = 0;
     tile_counter = (tile_counter + 1) & 16'hFFFF;
     phase = PHASE_RENDER;
     tile_started = 1'b0;
@@ -419,6 +433,12 @@
     if (inlier) begin
       inliers = (inliers + 1) & 16'h3FFF;
     end
+    if (!normal_pass) begin
+      normal_rejects = (normal_rejects + 1) & 16'h3FFF;
+    end
+    if (!distance_pass) begin
+      distance_rejects = (distance_rejects + 1) & 16'h3FFF;
+    end
 
     record[25:16] = id[9:0];
     record[26] = 1'b1;
@@ -512,6 +532,10 @@
       value = 32'(result_inliers);
     end else if (address == ADDR_RESULT_TILE) begin
       value = 32'(result_tile);
+    end else if (address == ADDR_RESULT_NORMAL_REJECTS) begin
+      value = 32'(result_normal_rejects);
+    end else if (address == ADDR_RESULT_DISTANCE_REJECTS) begin
+      value = 32'(result_distance_rejects);
     end
     return value;
   endfunction
--- a/tb/saluzzo_icp_tb.sv
+++ b/tb/saluzzo_icp_tb.sv
@@ -138,6 +138,7 @@
   localparam int PROFILE_NEAR = 0;
   localparam int PROFILE_RANDOM = 1;
   localparam int PROFILE_SATURATE = 2;
+  localparam int PROFILE_REJECT = 3;
 
   // REPORTING
   function automatic void fail(string message);
@@ -435,7 +436,13 @@
           q[a] = surfel_q[id][a];
           n[a] = surfel_n[id][a];
         end
-        if (profile == PROFILE_SATURATE) begin
+        if (profile == PROFILE_REJECT) begin
+          offset = random_range(600, 2000);
+          for (int a = 0; a < 3; a++) begin
+            p[a] = q[a] + (n[a] * offset) / 2048 + random_range(-20, 20);
+            np[a] = -n[a];
+          end
+        end else if (profile == PROFILE_SATURATE) begin
           p[0] = q[0] + 40000;
           p[1] = q[1];
           p[2] = q[2];
@@ -471,6 +478,25 @@
       end
     endfunction
 
+    // Vertex and normal for surfel id that pass both gates (class 0), fail the normal gate alone (1),
+    // fail the distance gate alone (2) or fail both (3), for NORMAL_COS at 1500 and DIST_SQ at 0x10000.
+    // A boundary pixel has |d|^2 at DIST_SQ for class 0 and DIST_SQ + 1 for class 2.
+    static function automatic void class_pixel(int id, int kind, bit boundary, output logic [47:0] vertex, output logic [35:0] normal);
+      int d [3];
+      int offset;
+      offset = random_range(400, 900);
+      for (int a = 0; a < 3; a++) begin
+        d[a] = (kind >= 2) ? (surfel_n[id][a] * offset) / 2048 + random_range(-20, 20) : random_range(-60, 60);
+      end
+      if (boundary) begin
+        d = '{256, (kind == 2) ? 1 : 0, 0};
+      end
+      for (int a = 0; a < 3; a++) begin
+        vertex[16 * a +: 16] = 16'(clamp(surfel_q[id][a] + d[a], 16));
+        normal[12 * a +: 12] = 12'((kind % 2 == 1) ? -surfel_n[id][a] : surfel_n[id][a]);
+      end
+    endfunction
+
     // CONFIGURATION
     // Rows from -25 to +15 degrees in equal steps, as sign(e) tan^2(e) 2^20
     static function automatic int ring_value(real degrees);
@@ -855,6 +881,14 @@
     end
     reg_check(ADDR_RESULT_INLIERS);
     reg_check(ADDR_RESULT_TILE);
+    reg_check(ADDR_RESULT_NORMAL_REJECTS);
+    reg_check(ADDR_RESULT_DISTANCE_REJECTS);
+  endtask
+
+  task automatic check_rejects();
+    reg_check(ADDR_RESULT_NORMAL_REJECTS);
+    reg_check(ADDR_RESULT_DISTANCE_REJECTS);
+    reg_check(ADDR_RESULT_INLIERS);
   endtask
 
   task automatic check_counters();
@@ -1056,6 +1090,30 @@
     expect_value("framing pixel index", record[12:0], 2);
     expect_value("miss", record[26], 0);
 
+    // reject counts of each gate, a framing hit and a skipped hit
+    for (int i = 3; i <= 6; i++) begin
+      image_valid[i] = 1'b1;
+      image_id[i] = 7;
+    end
+    record = take_pixel(107, 1'b0, {16'd0, 16'd0, 16'd512}, {12'd0, 12'd0, 12'h801});
+    expect_value("normal fails alone", record[28:26], 3'b101);
+    record = take_pixel(109, 1'b0, {16'd0, 16'd0, 16'd1024}, {12'd0, 12'd0, 12'd2047});
+    expect_value("distance fails alone", record[28:26], 3'b011);
+    record = take_pixel(111, 1'b1, {16'd0, 16'd0, 16'd1024}, {12'd0, 12'd0, 12'h801});
+    expect_value("both fail", record[28:26], 3'b001);
+    expect_value("both fail framing", record[14], 1);
+    record = take_pixel(112, 1'b0, {16'd0, 16'd0, 16'd1024}, {12'd0, 12'd0, 12'h801});
+    expect_value("spacing error at a hit", record[13], 1);
+    expect_value("skipped hit left in the image", image_valid[6], 1);
+    expect_value("normal rejects", normal_rejects, 2);
+    expect_value("distance rejects", distance_rejects, 2);
+    expect_value("inliers", inliers, 2);
+    end_tile();
+    expect_value("normal rejects copied", result_normal_rejects, 2);
+    expect_value("distance rejects copied", result_distance_rejects, 2);
+    expect_value("normal rejects restart", normal_rejects, 0);
+    expect_value("distance rejects restart", distance_rejects, 0);
+
     expect_value("saturation high", saturate(ACC_MAX + 5, 40), ACC_MAX);
     expect_value("saturation low", saturate(ACC_MIN - 5, 40), ACC_MIN);
     expect_value("J half up", (longint'(8192) + 8192) >>> 14, 1);
@@ -1085,8 +1143,11 @@
     reg_read(ADDR_ID, id_value);
     interval = int'(id_value[2:0]);
     assoc_interval = interval;
-    if (id_value[31:8] !== 24'h5A1C01 || interval < 1 || interval > 4) begin
-      fail($sformatf("ID register 0x%08h", id_value));
+    if (id_value[31:8] !== ID_UPPER[31:8]) begin
+      fail($sformatf("ID register 0x%08h, version and constant 0x%06h", id_value, ID_UPPER[31:8]));
+    end
+    if (interval < 1 || interval > 4) begin
+      fail($sformatf("ID register 0x%08h, ASSOC_INTERVAL out of range", id_value));
       interval = 2;
       assoc_interval = 2;
     end
@@ -1110,6 +1171,23 @@
     end
   endtask
 
+  // Random surfels, each on a pixel of its own
+  task automatic build_distinct(int count);
+    logic [127:0] word;
+    projection_t p;
+    bit used [int];
+    tile.delete();
+    while (tile.size() < count) begin
+      word = stimulus::random_surfel();
+      p = project(word);
+      if (p.outside || used.exists(pixel_of(p))) begin
+        continue;
+      end
+      used[pixel_of(p)] = 1'b1;
+      tile.push_back(word);
+    end
+  endtask
+
   // TESTS
   task automatic test_workload();
     int assoc_cycles;
@@ -1127,7 +1205,8 @@
     $display("FIGURE assoc_cycles %0d", assoc_cycles);
     $display("FIGURE assoc_interval %0d", interval);
     $display("FIGURE pair_latency %0d", latency_seen);
-    $display("workload: %0d records, %0d inliers", records_seen, result_inliers);
+    $display("workload: %0d records, %0d inliers, %0d normal rejects, %0d distance rejects", records_seen, result_inliers,
+             result_normal_rejects, result_distance_rejects);
   endtask
 
   task automatic test_random();
@@ -1171,7 +1250,8 @@
       if (count == TILE_SURFELS && surfel_rate == 100) begin
         check_render_limit("random full-rate tile");
       end
-      $display("random tile %0d: %0d surfels, %0d rendered, render %0d cycles, %0d inliers", t, count, rendered, render_cycles, result_inliers);
+      $display("random tile %0d: %0d surfels, %0d rendered, render %0d cycles, %0d inliers, %0d and %0d rejects", t, count, rendered,
+               render_cycles, result_inliers, result_normal_rejects, result_distance_rejects);
       check_results();
       check_counters();
       clear_status(32'h7);
@@ -1181,6 +1261,9 @@
 
   task automatic test_backtoback();
     logic [127:0] second [$];
+    int held_normal;
+    int held_distance;
+    int running_normal;
     write_ring_table(0);
     write_thresholds(1500, 64'h0004_0000, 48);
     surfel_rate = 100;
@@ -1190,9 +1273,10 @@
     run_tile();
     check_render_limit("back-to-back first");
 
-    // results of the first tile read during the second, one-surfel tile
+    // results of the first tile read during the second, one-surfel tile, whose hit fails both gates
     tile.delete();
     tile.push_back(stimulus::aim_surfel(30, 40, 12.0, 0.5, 0.5, 0.2));
+    pixel_profile = PROFILE_REJECT;
     fork
       run_tile();
       begin
@@ -1210,6 +1294,44 @@
     join
     check_results();
     check_counters();
+
+    // the second tile's reject counts read twice while a full third tile counts its own
+    held_normal = result_normal_rejects;
+    held_distance = result_distance_rejects;
+    if (held_normal != 1 || held_distance != 1 || result_inliers != 0) begin
+      fail($sformatf("back-to-back: the second tile gave %0d normal and %0d distance rejects and %0d inliers, planned 1, 1 and 0",
+                     held_normal, held_distance, result_inliers));
+    end
+    clear_status(32'h3);
+    pixel_profile = PROFILE_RANDOM;
+    build_spread(TILE_SURFELS);
+    fork
+      run_tile();
+      begin
+        wait_map_ready();
+        while ((normal_rejects < 16 || distance_rejects < 16) && pixel_index < PIXELS / 2) begin
+          @(negedge clk);
+        end
+        running_normal = normal_rejects;
+        check_rejects();
+        while (pixel_index < PIXELS - 1200) begin
+          @(negedge clk);
+        end
+        check_rejects();
+        reg_check(ADDR_STATUS);
+        clear_status(32'h1);
+        if (map_ready !== 1'b1 || running_normal < 16 || normal_rejects <= running_normal) begin
+          fail($sformatf("back-to-back: the third tile had %0d then %0d normal rejects at the reads, or ended before them",
+                         running_normal, normal_rejects));
+        end
+        if (result_normal_rejects != held_normal || result_distance_rejects != held_distance) begin
+          fail("back-to-back: the model's results changed during the third tile");
+        end
+      end
+    join
+    check_results();
+    $display("back-to-back: second tile %0d and %0d rejects, third tile %0d and %0d", held_normal, held_distance,
+             result_normal_rejects, result_distance_rejects);
   endtask
 
   task automatic test_registers();
@@ -1246,7 +1368,7 @@
       if (a >= ADDR_NORMAL_COS && a <= ADDR_RING_TOP || a >= ADDR_RING && a < ADDR_RING + ROWS || a == ADDR_STATUS) begin
         continue;
       end
-      if (a > 16 && a < 64 && a % 7 != 0 || a >= ADDR_RESULT && a % 3 != 0) begin
+      if (a > 16 && a < 64 && a % 7 != 0 || a >= ADDR_RESULT && a % 3 != 0 && a != ADDR_RESULT_DISTANCE_REJECTS) begin
         continue;
       end
       reg_write_model(8'(a), 32'hFFFF_FFFF);
@@ -1490,6 +1612,10 @@
     if (result_inliers != passing) begin
       fail($sformatf("distance edges: the model counts %0d inliers, the pairs at or below DIST_SQ are %0d", result_inliers, passing));
     end
+    if (result_normal_rejects != 0 || result_distance_rejects != planned.size() - passing) begin
+      fail($sformatf("distance edges: the model counts %0d normal and %0d distance rejects, the pairs above DIST_SQ are %0d",
+                     result_normal_rejects, result_distance_rejects, planned.size() - passing));
+    end
     check_results();
     clear_status(32'h1);
   endtask
@@ -1664,8 +1790,17 @@
     pixel_gap_max = 0;
 
     // tiles that end on dropped surfels; the one-surfel tile runs in backtoback
-    build_spread(1025);
+    // The first stores 1,024 surfels on pixels of their own, whose hits all fail both gates.
+    build_distinct(TILE_SURFELS);
+    tile.push_back(stimulus::random_surfel());
+    pixel_profile = PROFILE_REJECT;
     run_tile();
+    pixel_profile = PROFILE_NEAR;
+    $display("sizes: %0d inliers, %0d normal and %0d distance rejects of %0d hits", result_inliers, result_normal_rejects,
+             result_distance_rejects, TILE_SURFELS);
+    if (result_normal_rejects != TILE_SURFELS || result_distance_rejects != TILE_SURFELS || result_inliers != 0) begin
+      fail("sizes: the model does not count every hit of the rejected tile in both fields");
+    end
     check_counters();
     check_results();
     build_spread(1100);
@@ -1898,6 +2033,144 @@
     if (framing_count != 3 || early_count < 20) begin
       fail("pixels: the case did not produce its early pixels and framing errors");
     end
+    clear_status(32'h3);
+
+    gate_classes();
+  endtask
+
+  // GATE CLASSES
+  // Surfels on pixels of their own, 61 planned to pass both gates, 37 to fail the normal gate alone, 29 the
+  // distance gate alone and 17 both. Early pixels ahead of the tile and a spacing error ahead of every third
+  // hit fail both gates against the surfel that follows, and must count in neither field.
+  task automatic gate_classes();
+    localparam int CLASSES = 4;
+    int class_size [CLASSES];
+    int planned [int];                  // pixel to its class
+    int seen [CLASSES];
+    int framed [CLASSES];
+    bit boundary_done [CLASSES];
+    logic [127:0] word;
+    logic [47:0] vertex;
+    logic [35:0] normal;
+    projection_t p;
+    longint normal_dot;
+    longint squares;
+    longint component;
+    int kind;
+    int id;
+    int hits;
+    int limit;
+    bit first;
+    bit boundary;
+    class_size = '{61, 37, 29, 17};
+    write_thresholds(1500, 64'h0001_0000, 32);
+    tile.delete();
+    for (int c = 0; c < CLASSES; c++) begin
+      seen[c] = 0;
+      framed[c] = 0;
+      boundary_done[c] = 1'b0;
+    end
+
+    // classes in turn, each surfel facing the sensor closely enough to pass with n_p = n_q
+    kind = 0;
+    limit = class_size[0];
+    while (kind < CLASSES) begin
+      if (tile.size() == 0) begin
+        word = stimulus::aim_surfel(0, 0, 3.0, 0.5, 0.5, 0.3);
+      end else begin
+        word = stimulus::aim_surfel(stimulus::random_range(0, ROWS - 1), stimulus::random_range(0, COLUMNS - 1),
+                                    2.0 + 4.0 * stimulus::random_real(), 0.5, 0.5, 0.3);
+      end
+      p = project(word);
+      normal_dot = 0;
+      for (int a = 0; a < 3; a++) begin
+        component = sign_extend(longint'(word[48 + 12 * a +: 12]), 12);
+        normal_dot += component * component;
+      end
+      if (p.outside || planned.exists(pixel_of(p)) || normal_dot < longint'(normal_cos) * 2048 ||
+          tile.size() == 0 && pixel_of(p) != 0) begin
+        continue;
+      end
+      planned[pixel_of(p)] = kind;
+      tile.push_back(word);
+      if (tile.size() == limit) begin
+        kind++;
+        limit += (kind < CLASSES) ? class_size[kind] : 0;
+      end
+    end
+
+    fork
+      send_surfels();
+      begin
+        wait_map_ready();
+        for (int k = 0; k < 3; k++) begin
+          stimulus::class_pixel(image_id[0], 3, 1'b0, vertex, normal);
+          drive_pixel(1'b0, vertex, normal);
+          pixel_idle(interval);
+        end
+        hits = 0;
+        for (int i = 0; i < PIXELS; i++) begin
+          first = (i == 0 || i == 4000 && !planned.exists(i));
+          boundary = 1'b0;
+          if (planned.exists(i)) begin
+            kind = planned[i];
+            id = image_id[i];
+            if (!image_valid[i]) begin
+              fail($sformatf("gate classes: no surfel at planned pixel %0d", i));
+            end
+            if (interval > 1 && hits % 3 == 2) begin
+              stimulus::class_pixel(id, 3, 1'b0, vertex, normal);
+              drive_pixel(hits % 6 == 5, vertex, normal);
+              pixel_idle(interval);
+            end
+            if (i > 0 && (framed[kind] == 0 || hits % 11 == 7)) begin
+              first = 1'b1;
+              framed[kind]++;
+            end
+            boundary = (kind % 2 == 0 && !boundary_done[kind]);
+            boundary_done[kind] = 1'b1;
+            stimulus::class_pixel(id, kind, boundary, vertex, normal);
+
+            // the class from the words themselves
+            normal_dot = 0;
+            squares = 0;
+            for (int a = 0; a < 3; a++) begin
+              component = sign_extend(longint'(vertex[16 * a +: 16]), 16) - surfel_q[id][a];
+              squares += component * component;
+              normal_dot += sign_extend(longint'(normal[12 * a +: 12]), 12) * surfel_n[id][a];
+            end
+            if ((normal_dot < longint'(normal_cos) * 2048) != (kind % 2 == 1) || (squares > dist_sq) != (kind >= 2)) begin
+              fail($sformatf("gate classes: pixel %0d of class %0d has n_p.n_q %0d and |d|^2 %0d", i, kind, normal_dot, squares));
+            end
+            seen[kind]++;
+            hits++;
+          end else begin
+            vertex = {$urandom, 16'($urandom)};
+            normal = {4'($urandom), $urandom};
+          end
+          drive_pixel(first, vertex, normal);
+          if (interval > 1 && planned.exists(i + 1) && hits % 3 == 2) begin
+            pixel_idle(interval - 1);
+          end else begin
+            pixel_idle(interval);
+          end
+        end
+      end
+    join
+    wait_records();
+    $display("gate classes: %0d, %0d, %0d and %0d hits by class, %0d framing, %0d inliers, %0d normal and %0d distance rejects",
+             seen[0], seen[1], seen[2], seen[3], framing_count, result_inliers, result_normal_rejects, result_distance_rejects);
+    for (int c = 0; c < CLASSES; c++) begin
+      if (seen[c] != class_size[c] || framed[c] == 0) begin
+        fail($sformatf("gate classes: class %0d had %0d hits, %0d with pixel_first", c, seen[c], framed[c]));
+      end
+    end
+    if (result_inliers != class_size[0] || result_normal_rejects != class_size[1] + class_size[3] ||
+        result_distance_rejects != class_size[2] + class_size[3]) begin
+      fail("gate classes: the model's counts differ from the planned classes");
+    end
+    check_results();
+    check_counters();
   endtask
 
   // CORE RESET TRIALS
@@ -2340,6 +2613,35 @@
     check_results();
     check_counters();
 
+    // core reset in mid-association over a tile's reject counts, read in the first cfg_clk cycle after it
+    if (result_normal_rejects == 0 || result_distance_rejects == 0) begin
+      fail("core reset: the tile before the reset gave no rejects of one gate");
+    end
+    tile = saved;
+    fork
+      send_surfels();
+      stream_pixels(PIXELS);
+      begin
+        wait_map_ready();
+        while (pixel_index < 3000) begin
+          @(negedge clk);
+        end
+        if (normal_rejects == 0 || distance_rejects == 0) begin
+          fail("core reset: no rejects of one gate counted before the reset");
+        end
+        @(negedge cfg_clk);
+        core_reset_assert();
+        clk_cycles(7);
+        pixel_abort = 1'b1;
+        repeat (3) @(negedge cfg_clk);
+        core_reset_release();
+        reg_access(1'b0, ADDR_RESULT_NORMAL_REJECTS, 32'h0, value, done, 1'b1, 1'b1);
+        check_rejects();
+      end
+    join
+    wait_sweep();
+    clear_status(32'h4);
+
     // core reset in mid-render
     build_spread(TILE_SURFELS);
     saved = tile;
@@ -2472,6 +2774,8 @@
   endtask
 
   task automatic test_cfg_reset();
+    logic [31:0] value;
+    bit done;
     write_ring_table(0);
     surfel_rate = 100;
     pixel_profile = PROFILE_NEAR;
@@ -2501,6 +2805,9 @@
         while (pixel_index < 3000) begin
           @(negedge clk);
         end
+        if (normal_rejects == 0 || distance_rejects == 0) begin
+          fail("configuration reset: no rejects of one gate counted before the reset");
+        end
         fork
           begin
             for (int r = 0; r < ROWS && !host_abort; r++) begin
@@ -2526,9 +2833,30 @@
     check_results();
     check_counters();
 
-    // the core runs a tile with the configuration that the last reset left
+    // The core runs a tile with the configuration that the last reset left, and a configuration reset in
+    // mid-association leaves the first tile's reject counts in the results. The thresholds are written at
+    // their reset values first, so that the pulse changes no gate of the running tile.
+    if (result_normal_rejects == 0 || result_distance_rejects == 0) begin
+      fail("configuration reset: the first tile gave no rejects of one gate");
+    end
+    write_thresholds(NORMAL_COS_RESET, DIST_SQ_RESET, HUBER_K_RESET);
     build_spread(300);
-    run_tile();
+    fork
+      run_tile();
+      begin
+        wait_map_ready();
+        while (pixel_index < 3000) begin
+          @(negedge clk);
+        end
+        config_reset_pulse(3);
+        host_abort = 1'b0;
+        reg_access(1'b0, ADDR_RESULT_NORMAL_REJECTS, 32'h0, value, done, 1'b1, 1'b1);
+        check_rejects();
+        if (phase != PHASE_ASSOCIATE) begin
+          fail("configuration reset: the tile ended before the reject counts were read");
+        end
+      end
+    join
     check_results();
   endtask
 
