diff --git a/rtl/dnr_metal_revision.sv b/rtl/dnr_metal_revision.sv
new file mode 100644
--- /dev/null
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
