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
@@ -709,6 +715,7 @@
       reply[15:14] = 2'd2;
       case (address)
         6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05: reply[31:16] = regs[int'(address)];
+        6'h06: reply[31:16] = BUILD_VALUE;
         6'h08: begin
           reply[31:16] = 16'h0000;
           mask = 16'hFFFC;
@@ -1832,6 +1839,78 @@
     $display("%0d sweep points", points);
   endtask
 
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
   task automatic run_test();
     case (test)
       "workload": run_workload();
@@ -1845,6 +1924,7 @@
       "reset_both": run_reset_both();
       "sweep_capture": run_sweep_capture();
       "sweep_done": run_sweep_done();
+      "build_register": run_build_register();
       default: fail($sformatf("no test named %s", test));
     endcase
   endtask
