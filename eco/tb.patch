--- a/tb/dnr_tile_tb.sv
+++ b/tb/dnr_tile_tb.sv
@@ -14,6 +14,12 @@
   localparam int TILE_LIMIT = 80000 / LANES + 4000;
   localparam real RING_PERIOD = 10.0;
   localparam logic [15:0] BLOCK_ID = 16'hD7E1;
+`ifdef DNR_METAL_REVISION
+  localparam logic [3:0] METAL_REVISION = `DNR_METAL_REVISION;
+`else
+  localparam logic [3:0] METAL_REVISION = 4'd0;
+`endif
+  localparam logic [15:0] BUILD_VALUE = {METAL_REVISION, 8'h00, 4'(LANES)};
 
   // ready patterns of the sinks
   localparam int READY_ON = 0;
@@ -69,6 +75,8 @@
   int checks_done[string];
   string required [$];
   longint watchdog_cycles = 400000;
+  longint watchdog_base = 0;
+  bit     brought_up = 1'b0;
   int col_rule_checks = 0;
   int hist_rule_checks = 0;
   int core_quiet_checks = 0;
@@ -264,6 +272,13 @@
   logic [96:0] hist_last;
   bit          in_stall_reported = 1'b0;
 
+  // the tile at the ingress port, from its start beat to its last
+  bit     in_tile_open = 1'b0;
+  bit     in_tile_ended = 1'b0;
+  int     in_tile_number = -1;
+  int     in_stall_beat = 0;
+  int     in_stall_cycles = 0;
+
   // longest run of cycles with a beat offered and refused, per output
   int     col_wait = 0;
   int     hist_wait = 0;
@@ -462,11 +477,35 @@
       col_wait_longest = col_wait > col_wait_longest ? col_wait : col_wait_longest;
       hist_wait_longest = hist_wait > hist_wait_longest ? hist_wait : hist_wait_longest;
 
-      // once the core works on a tile it takes a beat in every cycle that one is offered
-      if (in_valid && !in_ready && in_current >= 0 && in_index >= ENTERED_BEATS && !core_settling() &&
-          !in_stall_reported && start_edge.size() > 0 && core_fall < start_edge[start_edge.size() - 1]) begin
-        fail($sformatf("ingress stalled at beat %0d of %s", in_index, slot_name[in_current]));
+      // From a tile's start beat on, the block takes a beat in every cycle that one is offered, and
+      // in_ready falls as the last beat is taken. A core reset abandons the tile.
+      if (in_tile_open && in_valid && !in_ready && core_pin) begin
+        if (in_stall_cycles == 0) begin
+          in_stall_beat = in_index;
+        end
+        in_stall_cycles++;
+      end else if (in_stall_cycles > 0) begin
+        if (!in_stall_reported) begin
+          fail($sformatf("ingress stalled inside tile %0d (%s): in_ready low for %0d cycle%s at beat %0d",
+                         in_tile_number, slot_name[tile_slot[in_tile_number]], in_stall_cycles,
+                         in_stall_cycles == 1 ? "" : "s", in_stall_beat));
+        end
         in_stall_reported = 1'b1;
+        in_stall_cycles = 0;
+      end
+      if (!core_pin) begin
+        in_tile_open = 1'b0;
+        in_tile_ended = 1'b0;
+      end
+      if (in_tile_ended) begin
+        if (in_ready) begin
+          rule_fail("ready after a tile",
+                    $sformatf("in_ready still high in the cycle after the last beat of tile %0d (%s)%s",
+                              in_tile_number, slot_name[tile_slot[in_tile_number]],
+                              in_valid ? ", and the next beat was taken" : ""));
+        end
+        note_check("ingress end");
+        in_tile_ended = 1'b0;
       end
 
       // ingress
@@ -482,19 +521,26 @@
           start_time.push_back($realtime);
           tiles_started++;
           in_stall_reported = 1'b0;
+          in_tile_open = core_pin;
+          in_tile_number = tile_slot.size() - 1;
+          if (!settings_match(in_current)) begin
+            fail($sformatf("bench sequence: %s started without its settings in the ring registers",
+                           slot_name[in_current]));
+          end
         end
         if (in_current >= 0) begin
           in_index++;
-          // the skid buffer takes a tile's first beats early; from beat 100 on the core is working on it
+          // from beat 100 on the next tile's settings can be written
           if (in_index == ENTERED_BEATS) begin
             tiles_entered++;
-            if (!settings_match(in_current)) begin
-              fail($sformatf("bench sequence: %s entered the core without its settings in the ring registers",
-                             slot_name[in_current]));
-            end
           end
           if (in_index == PIXELS) begin
             in_current = -1;
+            if (in_tile_open) begin
+              in_tile_open = 1'b0;
+              in_tile_ended = 1'b1;
+              note_check("ingress span");
+            end
           end
         end
       end
@@ -709,6 +755,7 @@
       reply[15:14] = 2'd2;
       case (address)
         6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05: reply[31:16] = regs[int'(address)];
+        6'h06: reply[31:16] = BUILD_VALUE;
         6'h08: begin
           reply[31:16] = 16'h0000;
           mask = 16'hFFFC;
@@ -1160,7 +1207,7 @@
       begin
         forever begin
           core_cycles(10000);
-          if (core_edge > watchdog_cycles) begin
+          if (core_edge > watchdog_base + watchdog_cycles) begin
             fail($sformatf("watchdog: test %s still running after %0d cycles", test, core_edge));
             $display("BENCH FAIL watchdog");
             $finish;
@@ -1172,6 +1219,9 @@
 
   // both pins are low from time zero; each is released after its minimum time
   task automatic bring_up();
+    if (brought_up) begin
+      return;
+    end
     fork
       begin
         real moment;
@@ -1193,6 +1243,7 @@
       end
     join
     ring_cycles(4);
+    brought_up = 1'b1;
   endtask
 
   // queues tiles back to back; a tile whose settings differ is programmed once the core works on the
@@ -1832,8 +1883,197 @@
     $display("%0d sweep points", points);
   endtask
 
-  task automatic run_test();
-    case (test)
+  function automatic bit unmapped(input int address);
+    return address == 7 || address >= 10;
+  endfunction
+
+  function automatic void check_build(input logic [15:0] value, input string where);
+    if (value[3:0] !== 4'(LANES)) begin
+      fail($sformatf("BUILD lanes %0d %s, expected %0d", value[3:0], where, LANES));
+    end
+    if (value[11:4] !== 8'h00) begin
+      fail($sformatf("BUILD bits 11:4 %h %s, expected 0", value[11:4], where));
+    end
+    if (value[15:12] !== METAL_REVISION) begin
+      fail($sformatf("BUILD revision %0d %s, expected %0d", value[15:12], where, METAL_REVISION));
+    end
+    note_check("build register");
+  endfunction
+
+  // BUILD and the unmapped addresses, read, written and read again
+  task automatic run_build_register();
+    logic [15:0] value;
+    logic [15:0] first_read [64];
+    required = '{"build register", "unmapped address", "status", "register map", "tile count", "colour tile"};
+    watchdog_cycles = 2 * TILE_LIMIT + 100000;
+    bring_up();
+    ring_cycles(20);
+    check_status(0, 0, "after reset");
+    ring_read(6'h06, value);
+    check_build(value, "after reset");
+    for (int address = 0; address < 64; address++) begin
+      ring_read(6'(address), first_read[address]);
+      if (unmapped(address)) begin
+        if (first_read[address] !== 16'h0000) begin
+          fail($sformatf("unmapped address %h reads %h after reset", 6'(address), first_read[address]));
+        end
+        note_check("unmapped address");
+      end
+    end
+
+    // An idle core captures as soon as a change is pending, so the writes go in during a tile, where
+    // a change flag that they set would stay up until the tile ends.
+    queue_tile("scene0");
+    while (tiles_entered < 1) begin
+      @(posedge clk);
+    end
+    core_cycles(300);
+    check_status(1, 0, "during a tile");
+    ring_write(6'h06, ~BUILD_VALUE);
+    check_status(1, 0, "after a write to BUILD");
+    ring_write(6'h06, 16'hFFFF);
+    ring_read(6'h06, value);
+    check_build(value, "after writes to BUILD");
+    for (int address = 0; address < 64; address++) begin
+      if (unmapped(address)) begin
+        ring_write(6'(address), 16'($urandom) | 16'h8001);
+      end
+    end
+    check_status(1, 0, "after writes to unmapped addresses");
+
+    // everything as before, but STATUS and TILE_COUNT, which the tile moves
+    wait_tiles(1, 2 * TILE_LIMIT);
+    check_tile_count("after the tile");
+    check_status(0, 0, "after the tile");
+    for (int address = 0; address < 64; address++) begin
+      ring_read(6'(address), value);
+      if (address != 8 && address != 9 && value !== first_read[address]) begin
+        fail($sformatf("address %h reads %h after writes to BUILD and unmapped addresses, %h before", 6'(address),
+                       value, first_read[address]));
+      end
+    end
+    read_all_registers("after writes to BUILD and unmapped addresses");
+  endtask
+
+  // mismatches of the tile that has just left a port stay in its counter until the next tile's first beat
+  task automatic tile_errors(input int count, output int errors);
+    while (hist_tiles < count) begin
+      @(posedge clk);
+    end
+    errors = hist_mismatches;
+    while (col_tiles < count) begin
+      @(posedge clk);
+    end
+    errors += col_mismatches;
+  endtask
+
+  // Tiles are offered from 10 ns before the write's last byte is taken to 30 ns after it. The change
+  // becomes pending as ingress opens when the tile comes 7 to 10 ns after that byte, at either lane count.
+  localparam real SWEEP_FROM = -10.0;
+  localparam int SWEEP_POINTS = 64;
+
+  // Tiles back to back behind dropped beats, a settings write while the second tile is in the core,
+  // and ring writes swept over the opening of ingress of an idle block
+  task automatic run_ingress_start();
+    int errors;
+    int first;
+    int done;
+    int ahead = 0;
+    int behind = 0;
+    real last_ahead = -1.0e9;
+    real first_behind = 1.0e9;
+    required = '{"ingress span", "ingress end", "colour tile", "history tile", "status", "tile count",
+                 "settings kept", "settings taken", "sweep", "sweep window"};
+    watchdog_cycles = 5 * TILE_LIMIT + SWEEP_POINTS * 4000;
+    bring_up();
+    ring_cycles(20);
+    first = tiles_started;
+    done = col_tiles;
+
+    // idle block: ten beats of the first tile's tail, dropped at raster position 0, a bubble, the tile
+    in_lead = 10;
+    queue_tile("work0");
+    while (in_current < 0) begin
+      @(posedge clk);
+    end
+    in_lead = 0;
+
+    // the second tile right behind the first, and new settings 10,000 cycles after its start beat
+    queue_tile("scene0");
+    while (tiles_started < first + 2) begin
+      @(posedge clk);
+    end
+    $display("tile 1 started %0d cycles after tile 0", start_edge[first + 1] - start_edge[first]);
+    while (core_edge < start_edge[first + 1] + 10000) begin
+      @(posedge clk);
+    end
+    program_settings("scene1", 1'b1);
+    check_status(1, 1, "after a write during tile 1");
+    push_tile("scene1");
+    tile_errors(done + 2, errors);
+    if (errors > 0) begin
+      fail($sformatf("tile 1 (scene0) took settings written 10000 cycles after its start beat: %0d beats differ",
+                     errors));
+    end
+    note_check("settings kept");
+    tile_errors(done + 3, errors);
+    if (errors > 0) begin
+      fail($sformatf("tile 2 (scene1) did not get the settings written before it: %0d beats differ", errors));
+    end
+    note_check("settings taken");
+    check_tile_count("after three tiles");
+    check_status(0, 0, "after three tiles");
+
+    // Each point resets the core, posts a write of a settings register's own value and offers a tile at
+    // an offset from the write. The tile is abandoned after its last beat.
+    for (int step = 0; step < SWEEP_POINTS; step++) begin
+      real write_end;
+      real offer_time;
+      real offset;
+      int address;
+      int tag;
+      logic [15:0] value;
+      address = 1 + step % SETTINGS;
+      reset_pins(1'b1, 1'b0, 0.0);
+      ring_cycles(16);
+      in_pause = 1'b1;
+      push_tile("scene1");
+      @(posedge ring_clk);
+      ring_post(8'h00, 2'd0, 6'(address), regs[address], tag);
+      #(4.0 * RING_PERIOD + SWEEP_FROM + step * RING_PERIOD / 16.0);
+      in_pause = 1'b0;
+      @(negedge clk);
+      offer_time = $realtime;
+      wait_reply(tag, 100);
+      write_end = ring_first_rise + (ring_take_edge - 1) * RING_PERIOD;
+      offset = offer_time - write_end;
+      while (in_current >= 0 || in_queue.size() > 0) begin
+        @(posedge clk);
+      end
+      ring_read(6'h08, value);
+      $display("sweep: tile offered %7.3f ns after the write, first beat after %0d cycles, %s", offset,
+               int'((start_time[start_time.size() - 1] - offer_time) / clk_period + 0.5),
+               value[1] ? "change pending" : "captured first");
+      if (value[1]) begin
+        ahead++;
+        last_ahead = offset > last_ahead ? offset : last_ahead;
+      end else begin
+        behind++;
+        first_behind = offset < first_behind ? offset : first_behind;
+      end
+      note_check("sweep");
+    end
+    reset_pins(1'b1, 1'b0, 0.0);
+    $display("%0d tiles ahead of the change, the last offered %0.3f ns after the write", ahead, last_ahead);
+    $display("%0d tiles behind its capture, the first offered %0.3f ns after the write", behind, first_behind);
+    if (ahead == 0 || behind == 0) begin
+      fail("the sweep does not cross the opening of ingress");
+    end
+    note_check("sweep window");
+  endtask
+
+  task automatic run_named(input string name);
+    case (name)
       "workload": run_workload();
       "idle": run_idle();
       "quarter": run_quarter();
@@ -1845,11 +2085,38 @@
       "reset_both": run_reset_both();
       "sweep_capture": run_sweep_capture();
       "sweep_done": run_sweep_done();
-      default: fail($sformatf("no test named %s", test));
+      "build_register": run_build_register();
+      "ingress_start": run_ingress_start();
+      default: fail($sformatf("no test named %s", name));
     endcase
   endtask
 
+  // A run can take several tests, comma-separated, one after the other on the same block. Each keeps
+  // its own watchdog budget, and the run requires the checks of all of them.
+  task automatic run_test();
+    string names [$];
+    string all_required [$];
+    int from = 0;
+    for (int i = 0; i <= test.len(); i++) begin
+      if (i == test.len() || test[i] == ",") begin
+        names.push_back(test.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    foreach (names[i]) begin
+      watchdog_base = core_edge;
+      required = '{};
+      run_named(names[i]);
+      foreach (required[j]) begin
+        all_required.push_back(required[j]);
+      end
+    end
+    required = all_required;
+  endtask
+
   task automatic finish_run();
+    string ingress [2] = '{"ingress span", "ingress end"};
+    bit listed;
     // let the last beats and packets leave
     core_cycles(200);
     wait_host_idle(20000);
@@ -1864,6 +2131,17 @@
     checks_done["core reset quiet"] = core_quiet_checks;
     checks_done["ring reset quiet"] = ring_quiet_checks;
     checks_done["ring ready"] = ring_ready_checks;
+
+    // every test takes whole tiles through ingress
+    foreach (ingress[i]) begin
+      listed = 1'b0;
+      foreach (required[j]) begin
+        listed |= required[j] == ingress[i];
+      end
+      if (!listed) begin
+        required.push_back(ingress[i]);
+      end
+    end
     foreach (required[i]) begin
       if (!checks_done.exists(required[i]) || checks_done[required[i]] == 0) begin
         fail($sformatf("check '%s' never ran", required[i]));
