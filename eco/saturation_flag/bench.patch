--- a/tb/saluzzo_model_pkg.sv
+++ b/tb/saluzzo_model_pkg.sv
@@ -31,7 +31,7 @@
   localparam logic [7:0] ADDR_RESULT_NORMAL_REJECTS = 8'hBA;
   localparam logic [7:0] ADDR_RESULT_DISTANCE_REJECTS = 8'hBB;
 
-  localparam logic [31:0] ID_UPPER = 32'h5A1C_0200;  // version 0x02, gate reject counts
+  localparam logic [31:0] ID_UPPER = 32'h5A1C_0300;  // version 0x03, saturation flag
   localparam int NORMAL_COS_RESET = 'h6EE;
   localparam longint DIST_SQ_RESET = 'h0001_0000;
   localparam int HUBER_K_RESET = 'h0020;
@@ -84,11 +84,13 @@
 
   // ACCUMULATION AND RESULTS
   longint accumulator [TERMS];
+  bit saturated;                        // e clamped at its upper bound in the running tile
   int inliers;
   int normal_rejects;
   int distance_rejects;
   longint result [TERMS];
   int result_inliers;
+  bit result_saturated;
   int result_normal_rejects;
   int result_distance_rejects;
   int result_tile;
@@ -152,10 +154,12 @@
       accumulator[t] = 0;
       result[t] = 0;
     end
+    saturated = 1'b0;
     inliers = 0;
     normal_rejects = 0;
     distance_rejects = 0;
     result_inliers = 0;
+    result_saturated = 1'b0;
     result_normal_rejects = 0;
     result_distance_rejects = 0;
     result_tile = 0;
@@ -331,9 +335,11 @@
       accumulator[t] = 0;
     end
     result_inliers = inliers;
+    result_saturated = saturated;
     result_normal_rejects = normal_rejects;
     result_distance_rejects = distance_rejects;
     result_tile = tile_counter;
+    saturated = 1'b0;
     inliers = 0;
     normal_rejects = 0;
     distance_rejects = 0;
@@ -429,6 +435,9 @@
       t++;
     end
     term = (weight * residual * residual) >>> 7;
+    if (accumulator[t] + term > ACC_MAX) begin
+      saturated = 1'b1;
+    end
     accumulator[t] = saturate(accumulator[t] + term, 40);
     if (inlier) begin
       inliers = (inliers + 1) & 16'h3FFF;
@@ -530,6 +539,7 @@
       end
     end else if (address == ADDR_RESULT_INLIERS) begin
       value = 32'(result_inliers);
+      value[16] = result_saturated;
     end else if (address == ADDR_RESULT_TILE) begin
       value = 32'(result_tile);
     end else if (address == ADDR_RESULT_NORMAL_REJECTS) begin
--- a/tb/saluzzo_icp_tb.sv
+++ b/tb/saluzzo_icp_tb.sv
@@ -121,6 +121,7 @@
 
   // driver controls
   logic [127:0] tile [$];
+  int plan [int];                       // pixel to its planned residual
   int surfel_rate;                      // percent of cycles with surfel_valid
   bit surfel_abort;
   bit pixel_abort;
@@ -137,7 +138,6 @@
 
   localparam int PROFILE_NEAR = 0;
   localparam int PROFILE_RANDOM = 1;
-  localparam int PROFILE_SATURATE = 2;
   localparam int PROFILE_REJECT = 3;
 
   // REPORTING
@@ -442,13 +442,6 @@
             p[a] = q[a] + (n[a] * offset) / 2048 + random_range(-20, 20);
             np[a] = -n[a];
           end
-        end else if (profile == PROFILE_SATURATE) begin
-          p[0] = q[0] + 40000;
-          p[1] = q[1];
-          p[2] = q[2];
-          np[0] = n[0];
-          np[1] = n[1];
-          np[2] = n[2];
         end else begin
           choice = random_range(0, 99);
           spread = 6;
@@ -1114,6 +1107,41 @@
     expect_value("normal rejects restart", normal_rejects, 0);
     expect_value("distance rejects restart", distance_rejects, 0);
 
+    // e's clamp: a residual of -32,768 at weight 128 adds 2^30, which lands on 2^39 - 1 from
+    // 2^39 - 2^30 - 1 and clamps from 2^39 - 2^30
+    for (int i = 0; i < 4; i++) begin
+      image_valid[i] = 1'b1;
+      image_id[i] = 9;
+    end
+    surfel_q[9] = '{0, 0, 0};
+    surfel_n[9] = '{-2048, -2048, -2048};
+    dist_sq = 64'hFFFF_FFFF;
+    huber_k = 'hFFFF;
+    associate_started();
+    accumulator[27] = ACC_MAX - (64'sd1 <<< 30);
+    record = take_pixel(120, 1'b1, {16'd10922, 16'd10923, 16'd10923}, {3{12'h800}});
+    expect_value("residual -32768", $signed(record[47:32]), -32768);
+    expect_value("weight 128", record[55:48], 128);
+    expect_value("e on the bound", accumulator[27], ACC_MAX);
+    expect_value("no clamp on the bound", saturated, 0);
+    accumulator[27] = ACC_MAX - (64'sd1 <<< 30) + 1;
+    record = take_pixel(122, 1'b0, {16'd10922, 16'd10923, 16'd10923}, {3{12'h800}});
+    expect_value("e clamped", accumulator[27], ACC_MAX);
+    expect_value("clamp one above the bound", saturated, 1);
+    record = take_pixel(124, 1'b0, {16'd0, 16'd0, 16'd0}, {3{12'h800}});
+    expect_value("residual 0", $signed(record[47:32]), 0);
+    expect_value("flag held", saturated, 1);
+    accumulator[27] = 0;
+    record = take_pixel(126, 1'b0, {16'd1, 16'd2, 16'd2}, {3{12'h800}});
+    expect_value("e of -5 at weight 128", accumulator[27], 25);
+    end_tile();
+    expect_value("flag copied", read_register(ADDR_RESULT_INLIERS), 32'h0001_0004);
+    expect_value("flag restarts", saturated, 0);
+    config_reset();
+    expect_value("flag after a configuration reset", result_saturated, 1);
+    core_reset();
+    expect_value("flag after a core reset", read_register(ADDR_RESULT_INLIERS), 0);
+
     expect_value("saturation high", saturate(ACC_MAX + 5, 40), ACC_MAX);
     expect_value("saturation low", saturate(ACC_MIN - 5, 40), ACC_MIN);
     expect_value("J half up", (longint'(8192) + 8192) >>> 14, 1);
@@ -1368,7 +1396,7 @@
       if (a >= ADDR_NORMAL_COS && a <= ADDR_RING_TOP || a >= ADDR_RING && a < ADDR_RING + ROWS || a == ADDR_STATUS) begin
         continue;
       end
-      if (a > 16 && a < 64 && a % 7 != 0 || a >= ADDR_RESULT && a % 3 != 0 && a != ADDR_RESULT_DISTANCE_REJECTS) begin
+      if (a > 16 && a < 64 && a % 7 != 0 || a >= ADDR_RESULT && a % 3 != 0 && a != ADDR_RESULT_DISTANCE_REJECTS && a != ADDR_RESULT_INLIERS) begin
         continue;
       end
       reg_write_model(8'(a), 32'hFFFF_FFFF);
@@ -1423,40 +1451,165 @@
     reg_check(ADDR_STATUS);
   endtask
 
-  // Surfels on distinct pixels behind the sensor with normals along +x, where the
-  // pixels of PROFILE_SATURATE sit 40,000 LSB further along x
-  task automatic build_facing(int count);
+  // SATURATION CASES
+  // Surfels at 8 m, one on each planned pixel, with n_q = (-2048, -2048, -2048). A pixel at p = q + d
+  // with n_p = n_q then has the residual -(d_x + d_y + d_z) exactly, and with HUBER_K at 0xFFFF its
+  // weight is 128, so its e term is the residual squared.
+  task automatic build_planned();
     logic [127:0] word;
     tile.delete();
-    for (int i = 0; i < count; i++) begin
-      word = stimulus::aim_surfel(i % ROWS, 44 + i / ROWS, 60.0, 0.5, 0.5, 0.0);
-      word[83:48] = {12'd0, 12'd0, 12'd2047};
+    foreach (plan[pixel]) begin
+      word = stimulus::aim_surfel(pixel / COLUMNS, pixel % COLUMNS, 8.0, 0.5, 0.5, 0.0);
+      word[83:48] = {3{12'h800}};
+      expect_pixel("planned surfel", word, pixel / COLUMNS, pixel % COLUMNS, 1'b0);
       tile.push_back(word);
     end
   endtask
 
+  // The scan of a planned tile from the first cycle of map_ready. Pixels off the plan find no surfel.
+  task automatic scan_planned();
+    logic [47:0] vertex;
+    logic [35:0] normal;
+    int d [3];
+    int id;
+    int sum;
+    longint projected;
+    pixel_abort = 1'b0;
+    wait_map_ready();
+    for (int i = 0; i < PIXELS && !pixel_abort; i++) begin
+      if (plan.exists(i)) begin
+        if (!image_valid[i]) begin
+          fail($sformatf("saturate: no surfel at planned pixel %0d", i));
+        end
+        id = image_id[i];
+        sum = -plan[i];
+        d = (sum == 0) ? '{7, -7, 0} : '{(sum + 2) / 3, (sum + 1) / 3, sum / 3};
+        projected = 0;
+        for (int a = 0; a < 3; a++) begin
+          vertex[16 * a +: 16] = 16'(surfel_q[id][a] + d[a]);
+          normal[12 * a +: 12] = 12'(surfel_n[id][a]);
+          projected += longint'(surfel_n[id][a]) * d[a];
+        end
+        if ((projected >>> 11) != plan[i]) begin
+          fail($sformatf("saturate: pixel %0d gives the residual %0d, planned %0d", i, projected >>> 11, plan[i]));
+        end
+      end else begin
+        vertex = {$urandom, 16'($urandom)};
+        normal = {4'($urandom), $urandom};
+      end
+      drive_pixel(i == 0, vertex, normal);
+      pixel_idle(interval);
+    end
+  endtask
+
+  task automatic run_planned();
+    fork
+      send_surfels();
+      scan_planned();
+    join
+    wait_records();
+  endtask
+
+  // 511 hits of 2^30 and three of 32,767^2, 255^2 and 22^2 bring e to 2^39 - 26, then the last hit
+  // on pixel 8191
+  function automatic void plan_boundary(int last);
+    plan.delete();
+    for (int k = 0; k < 514; k++) begin
+      plan[15 * k] = (k < 511) ? -32768 : (k == 511) ? -32767 : (k == 512) ? -255 : -22;
+    end
+    plan[PIXELS - 1] = last;
+  endfunction
+
+  // Holds the model's result to the case that a tile was built for
+  function automatic void expect_flag(string name, bit flag, longint e);
+    $display("saturate: %s, e 0x%010h, flag %0b, %0d inliers", name, result[27], result_saturated, result_inliers);
+    if (result_saturated != flag || result[27] != e) begin
+      fail($sformatf("saturate: %s was built for e 0x%010h and flag %0b", name, e, flag));
+    end
+  endfunction
+
   task automatic test_saturate();
+    logic [127:0] boundary [$];
     logic [31:0] low_word;
     logic [31:0] high_word;
     write_ring_table(0);
-    write_thresholds(1774, 64'hFFFF_FFFF, 16'hFFFF);
+    write_thresholds(NORMAL_COS_RESET, 64'hFFFF_FFFF, 16'hFFFF);
     surfel_rate = 100;
     pixel_gap_max = 0;
-    pixel_profile = PROFILE_SATURATE;
 
-    // e just below 2^32
-    build_facing(4);
-    run_tile();
-    $display("saturate: first tile e = 0x%010h", result[27]);
-    if (result[27] >= (64'sd1 <<< 32) || result[27] < (64'sd1 <<< 32) - (64'sd1 <<< 30)) begin
-      fail("saturate: first tile's e is not just below 2^32");
+    // the last hit adds 6^2 to 2^39 - 26, so the tile's only clamp is its last update
+    plan_boundary(-6);
+    build_planned();
+    boundary = tile;
+    fork
+      run_planned();
+      begin
+        wait_map_ready();
+        while (pixel_index < PIXELS - 1) begin
+          @(negedge clk);
+        end
+        if (saturated || accumulator[27] != ACC_MAX - 25) begin
+          fail($sformatf("saturate: e 0x%010h and flag %0b before the last hit", accumulator[27], saturated));
+        end
+      end
+    join
+    expect_flag("clamp on the last update", 1'b1, ACC_MAX);
+    check_results();
+
+    // A core reset in mid-tile after a clamp clears the flag and the results, a configuration reset
+    // before it changes neither. The last tile's flag is read first while this one runs.
+    plan.delete();
+    for (int k = 0; k < 600; k++) begin
+      plan[k] = (k < 512) ? -32768 : 0;
     end
+    build_planned();
+    fork
+      send_surfels();
+      scan_planned();
+      begin
+        wait_map_ready();
+        reg_check(ADDR_RESULT_INLIERS);
+        while (pixel_index < 590) begin
+          @(negedge clk);
+        end
+        if (!saturated || !result_saturated) begin
+          fail("saturate: no clamp in the running tile or the results before the resets");
+        end
+        config_reset_pulse(3);
+        host_abort = 1'b0;
+        check_results();
+        @(negedge clk);
+        core_reset_assert();
+        clk_cycles(7);
+        pixel_abort = 1'b1;
+        clk_cycles(1);
+        core_reset_release();
+      end
+    join
+    wait_sweep();
+    check_results();
+    clear_status(32'h4);
+
+    // e lands exactly on 2^39 - 1 with 5^2 on pixel 8191, which is no clamp, so the flag left by the
+    // core reset stays 0
+    write_ring_table(0);
+    write_thresholds(NORMAL_COS_RESET, 64'hFFFF_FFFF, 16'hFFFF);
+    tile = boundary;
+    plan_boundary(-5);
+    run_planned();
+    expect_flag("exactly on the bound", 1'b0, ACC_MAX);
     check_results();
 
-    // e crosses 2^32 between the reads of the low and high words, then saturates
-    build_facing(700);
+    // The earliest clamp, at the 512th hit of 2^30, then 188 hits of residual 0 that leave e on the
+    // bound. The last tile's e is read across the running e passing 2^32, and its flag after the clamp
+    // and after a configuration reset, which must leave the running flag set.
+    plan.delete();
+    for (int k = 0; k < 700; k++) begin
+      plan[11 * k] = (k < 512) ? -32768 : 0;
+    end
+    build_planned();
     fork
-      run_tile();
+      run_planned();
       begin
         wait_map_ready();
         reg_read(ADDR_RESULT + 2 * 27, low_word);
@@ -1469,15 +1622,25 @@
           fail($sformatf("e read as 0x%02h_%08h across the running tile, result 0x%010h", high_word[7:0], low_word, result[27]));
         end
         $display("saturate: running e passed 2^32 between the reads");
+        while (pixel_index < 11 * 520) begin
+          @(negedge clk);
+        end
+        if (!saturated || result_saturated) begin
+          fail("saturate: the running tile has not clamped, or the results hold a flag");
+        end
+        reg_check(ADDR_RESULT_INLIERS);
+        config_reset_pulse(3);
+        host_abort = 1'b0;
+        reg_check(ADDR_RESULT_INLIERS);
       end
     join
-    if (accumulator[27] != 0 || result[27] != ACC_MAX) begin
-      fail($sformatf("saturate: second tile's e 0x%010h did not saturate", result[27]));
-    end
+    expect_flag("clamp at the 512th hit", 1'b1, ACC_MAX);
     check_results();
     clear_status(32'h3);
     reg_check(ADDR_STATUS);
 
+    // the flag restarts: the next tile has no clamp, and the flag above is read while it runs
+    write_ring_table(0);
     distance_edges();
   endtask
 
@@ -1585,6 +1748,14 @@
 
     // the scan, with p = q + d and n_p = n_q at the planned pixels
     fork
+      begin
+        wait_map_ready();
+        clk_cycles(2000);
+        if (!result_saturated) begin
+          fail("distance edges: the last tile's results hold no flag to read");
+        end
+        reg_check(ADDR_RESULT_INLIERS);
+      end
       send_surfels();
       begin
         wait_map_ready();
@@ -1612,6 +1783,9 @@
     if (result_inliers != passing) begin
       fail($sformatf("distance edges: the model counts %0d inliers, the pairs at or below DIST_SQ are %0d", result_inliers, passing));
     end
+    if (result_saturated) begin
+      fail("distance edges: the model flags a clamp of e");
+    end
     if (result_normal_rejects != 0 || result_distance_rejects != planned.size() - passing) begin
       fail($sformatf("distance edges: the model counts %0d normal and %0d distance rejects, the pairs above DIST_SQ are %0d",
                      result_normal_rejects, result_distance_rejects, planned.size() - passing));
@@ -1840,6 +2014,7 @@
     tile.push_back(stimulus::angle_surfel(50.0, 20, 4.0));
     expect_pixel("one outside surfel", tile[0], 0, 0, 1'b1);
     run_tile();
+    check_results();
     tile.delete();
     tile.push_back(stimulus::surfel_word(0, 0, 700, 0, 0, 2047));
     expect_pixel("x = y = 0", tile[0], 0, 0, 1'b1);
