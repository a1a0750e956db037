diff -ruN a/rtl/dnr_ingress.sv b/rtl/dnr_ingress.sv
--- a/rtl/dnr_ingress.sv
+++ b/rtl/dnr_ingress.sv
@@ -1,7 +1,7 @@
-// Pixel ingress. Beats land in a capture register straight from the pins; a skid register behind it
-// keeps one more beat, so in_ready can be a register and still never lose a beat that was already
-// in flight when the tile ended or front_enable fell. A tile begins only with a beat carrying the
-// tile-start bit, and the raster counters then count its 1936 pixels out to the temporal unit.
+// Pixel ingress. Beats land in a capture register straight from the pins and leave it in the next
+// cycle, either into the tile or dropped. The port decides where a tile starts and ends: in_ready
+// opens for a new tile only while the sequencer offers one, and once a start beat is taken at raster
+// position 0 it stays high for the rest of that tile and falls as its last beat is taken.
 module dnr_ingress
   import dnr_pkg::*;
 (
@@ -23,7 +23,8 @@
 
   localparam int START_BIT = 665;
 
-  // capture and skid registers
+  // Capture and skid registers. With every beat leaving the capture register in the next cycle the
+  // skid register never fills; it stays because the released layout's scan chains run through it.
   logic         valid_sampled;
   logic         ready_sampled;
   logic         capture_held;
@@ -65,8 +66,8 @@
     capture_valid = ready_sampled ? valid_sampled : capture_held;
     head_valid = skid_valid || capture_valid;
     head_data = skid_valid ? skid_data : capture_data;
-    emit = head_valid && (receiving || (head_data[START_BIT] && front_enable));
-    consume = emit || (head_valid && !receiving && !head_data[START_BIT]);
+    emit = head_valid && (receiving || head_data[START_BIT]);
+    consume = head_valid;
 
     if (skid_valid) begin
       capture_moves = capture_valid && consume;
@@ -99,13 +100,31 @@
     end
   end
 
-  // A beat may land in the capture register one cycle after any cycle with in_ready high, so ready
-  // stays high only while the skid register and the possible capture leave room for it.
+  // Tile at the port. After this cycle's emit, receiving_next tells whether the beats taken so far
+  // leave a tile open, and the beat taken at this edge is its last one when it lands at (43, 43).
+  logic take;
+  logic take_last;
+  logic port_open_next;
+
+  always_comb begin
+    take = in_valid && in_ready;
+    if (emit) begin
+      take_last = next_x == 6'(TILE - 2) && next_y == 6'(TILE - 1);
+    end else begin
+      take_last = next_x == 6'(TILE - 1) && next_y == 6'(TILE - 1);
+    end
+    if (receiving_next) begin
+      port_open_next = !(take && take_last);
+    end else begin
+      port_open_next = take && in_data[START_BIT];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       in_ready <= 1'b0;
     end else begin
-      in_ready <= (front_enable || receiving_next) && !(skid_next && (in_ready || held_next));
+      in_ready <= front_enable || port_open_next;
     end
   end
 
diff -ruN a/rtl/dnr_metal_revision.sv b/rtl/dnr_metal_revision.sv
--- a/rtl/dnr_metal_revision.sv
+++ b/rtl/dnr_metal_revision.sv
@@ -0,0 +1,28 @@
+// Metal revision bits of the BUILD register, one kit tie cell a bit
+module dnr_metal_revision #(
+`ifdef DNR_METAL_REVISION
+  parameter logic [3:0] REVISION = `DNR_METAL_REVISION
+`else
+  parameter logic [3:0] REVISION = 4'd0
+`endif
+) (
+  output logic [3:0] revision
+);
+
+  // Each bit gets a tie cell of its own, kept through synthesis, so that it is neither folded into
+  // the read multiplexer nor shared with other constants, and a metal change can set it.
+  for (genvar i = 0; i < 4; i++) begin : g_bit
+    if (REVISION[i]) begin : g_tie
+      (* dont_touch *)
+      TIEHIx1_ASAP7_75t_R u_tie (
+        .H (revision[i])
+      );
+    end else begin : g_tie
+      (* dont_touch *)
+      TIELOx1_ASAP7_75t_R u_tie (
+        .L (revision[i])
+      );
+    end
+  end
+
+endmodule
diff -ruN a/rtl/dnr_ring_node.sv b/rtl/dnr_ring_node.sv
--- a/rtl/dnr_ring_node.sv
+++ b/rtl/dnr_ring_node.sv
@@ -44,10 +44,12 @@
   localparam logic [5:0] ADDR_SIGMA_N = 6'h03;
   localparam logic [5:0] ADDR_DEPTH_TOL = 6'h04;
   localparam logic [5:0] ADDR_NORMAL_THR = 6'h05;
+  localparam logic [5:0] ADDR_BUILD = 6'h06;
   localparam logic [5:0] ADDR_STATUS = 6'h08;
   localparam logic [5:0] ADDR_TILE_COUNT = 6'h09;
 
   localparam logic [15:0] BLOCK_ID = 16'hD7E1;
+  localparam logic [3:0] LANE_COUNT = 4'(dnr_pkg::LANES);
 
   // port sampling
   logic       rx_valid_sampled;
@@ -77,6 +79,7 @@
   logic        register_write;
   logic        settings_write;
   logic [15:0] read_value;
+  logic [3:0]  metal_revision;
   logic [7:0]  forward_hop;
   logic [7:0]  forward_command;
   logic [15:0] forward_data;
@@ -194,6 +197,10 @@
   assign register_write = packet_complete & addressed & (opcode == OP_WRITE);
   assign settings_write = register_write & (address >= ADDR_SIGMA_L) & (address <= ADDR_NORMAL_THR);
 
+  dnr_metal_revision u_revision (
+    .revision (metal_revision)
+  );
+
   always_comb begin
     case (address)
       ADDR_ID: read_value = BLOCK_ID;
@@ -202,6 +209,7 @@
       ADDR_SIGMA_N: read_value = {8'd0, ring_sigma_n};
       ADDR_DEPTH_TOL: read_value = {6'd0, ring_depth_tol};
       ADDR_NORMAL_THR: read_value = {6'd0, ring_normal_thr};
+      ADDR_BUILD: read_value = {metal_revision, 8'd0, LANE_COUNT};
       ADDR_STATUS: read_value = {14'd0, change_flag, core_busy_ring};
       ADDR_TILE_COUNT: read_value = tile_count;
       default: read_value = 16'd0;
diff -ruN a/rtl/dnr_sequencer.sv b/rtl/dnr_sequencer.sv
--- a/rtl/dnr_sequencer.sv
+++ b/rtl/dnr_sequencer.sv
@@ -12,6 +12,7 @@
   output logic                        clk_dp,
 
   input  logic                        in_valid,
+  input  logic                        in_ready,
 
   output logic                        capture_start,
   input  logic                        capture_busy,
@@ -262,10 +263,13 @@
         end
 
         OFFER: begin
+          // Ingress can still take a start beat at the edge after front_enable falls, and front_start
+          // rises at the next one. Quiet comes four edges after the fall, and front_enable low now
+          // keeps in_ready low from this edge on, so a capture never starts with a tile at the port.
           front_enable <= in_valid_q && block_enable && !change_pending && !front_start;
           if (front_start) begin
             state <= FRONT;
-          end else if (change_pending && quiet) begin
+          end else if (change_pending && quiet && !front_enable) begin
             state <= SETTLE;
           end
         end
@@ -435,7 +439,7 @@
       end else if (state == DRAIN && res_done && res_done_pass == pass && pass == 2'd2) begin
         tail_pending <= 1'b1;
       end
-      core_busy <= tile_active || tail_pending || (state == OFFER && front_enable);
+      core_busy <= tile_active || tail_pending || (state == OFFER && (front_enable || in_ready));
     end
   end
 
diff -ruN a/rtl/dnr_tile.sv b/rtl/dnr_tile.sv
--- a/rtl/dnr_tile.sv
+++ b/rtl/dnr_tile.sv
@@ -134,6 +134,7 @@
     .scan_en        (scan_en),
     .clk_dp         (clk_dp),
     .in_valid       (in_valid),
+    .in_ready       (in_ready),
     .capture_start  (capture_start),
     .capture_busy   (capture_busy),
     .capture_done   (capture_done),
