diff -ru a/rtl/dsp_segment.sv b/rtl/dsp_segment.sv
--- a/rtl/dsp_segment.sv	2026-12-24 04:57:59.183872086 +0000
+++ b/rtl/dsp_segment.sv	2026-12-24 04:57:59.354550010 +0000
@@ -146,6 +146,7 @@
     .south_b             (south_b),
     .south_p             (south_p),
     .west_cea1           (west_cea1[0]),
+    .west_cea2           (west_cea2[0]),
     .west_rsta           (west_rsta[0]),
     .west_ceb            (west_ceb[0]),
     .west_rstb           (west_rstb[0]),
diff -ru a/rtl/dsp_strip.sv b/rtl/dsp_strip.sv
--- a/rtl/dsp_strip.sv	2026-12-24 04:57:59.183765045 +0000
+++ b/rtl/dsp_strip.sv	2026-12-24 04:58:08.920668917 +0000
@@ -37,6 +37,7 @@
   input  logic [17:0] south_b,
   input  logic [47:0] south_p,
   input  logic        west_cea1,
+  input  logic        west_cea2,
   input  logic        west_rsta,
   input  logic        west_ceb,
   input  logic        west_rstb,
@@ -63,17 +64,25 @@
   localparam int TILES = SLICES / 2;
 
   // ---------------------------------------------------------------------------
-  // Core reset register
+  // Core reset chain
   // ---------------------------------------------------------------------------
+  // The clk side enters reset three edges after the pin, so that a READY
+  // raised at the cfg_clk edge before can complete its handshake first. Two
+  // stages after the pin sample are the least that cover both cfg_clk
+  // phases.
   logic rst_q;
+  logic rst_delay_q;
+  logic rst_core_q;
   logic strip_rst;
 
   always_ff @(posedge clk) begin
-    rst_q <= rst_n;
+    rst_q       <= rst_n;
+    rst_delay_q <= rst_q;
+    rst_core_q  <= rst_delay_q;
   end
 
-  assign strip_rst   = !rst_q;
-  assign north_rst_n = rst_q;
+  assign strip_rst   = !rst_core_q;
+  assign north_rst_n = rst_core_q;
 
   // ---------------------------------------------------------------------------
   // Configuration port
@@ -88,8 +97,13 @@
   logic [31:0] ack_data;
   logic        core_down;
   logic        core_ready;
+  logic        slave_core_ready;
   logic [2:0]  boundary_free;
 
+  // The slave reads the core as ready only with every reset stage high, as
+  // core_ready lags the pin by four edges after a short pulse
+  assign slave_core_ready = core_ready && rst_q && rst_delay_q && rst_core_q;
+
   dsp_axi_slave #(
     .SLICES (SLICES)
   ) u_axi_slave (
@@ -123,7 +137,7 @@
     .ack           (ack),
     .ack_data      (ack_data),
     .core_down     (core_down),
-    .core_ready    (core_ready)
+    .core_ready    (slave_core_ready)
   );
 
   dsp_bridge #(
@@ -131,7 +145,7 @@
   ) u_bridge (
     .clk                 (clk),
     .scan_en             (scan_en),
-    .reset_n             (rst_q),
+    .reset_n             (rst_core_q),
     .req                 (req),
     .req_kind            (req_kind),
     .req_slice           (req_slice),
@@ -157,8 +171,46 @@
   );
 
   // ---------------------------------------------------------------------------
+  // Copy of slice 0's AREG[1]
+  // ---------------------------------------------------------------------------
+  // Taken from the issued command and staged as tile 0 stages it, so that it
+  // changes at the edge at which slice 0's attribute does
+  logic areg_write;
+  logic areg_write_q;
+  logic areg_data_q;
+  logic areg_high_q;
+
+  assign areg_write = north_cfg_valid && (north_cfg_broadcast || (north_cfg_hops == 4'd0)) &&
+                      (north_cfg_op == 2'b00) && !north_cfg_slice && (north_cfg_word == 3'd0) &&
+                      north_cfg_strb[0];
+
+  always_ff @(posedge clk) begin
+    if (strip_rst) begin
+      areg_write_q <= 1'b0;
+      areg_data_q  <= 1'b1;
+    end else begin
+      areg_write_q <= areg_write;
+      areg_data_q  <= north_cfg_data[1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (strip_rst) begin
+      areg_high_q <= 1'b1;
+    end else if (areg_write_q) begin
+      areg_high_q <= areg_data_q;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Boundary registers
   // ---------------------------------------------------------------------------
+  // The A bank feeds A1 at AREG 2 and 3 and A2 at AREG 1 and 0, and follows
+  // that register's enable
+  logic bank_cea;
+
+  assign bank_cea = areg_high_q ? west_cea1 : west_cea2;
+
   dsp_boundary_bank #(
     .WIDTH (30)
   ) u_boundary_a (
@@ -166,7 +218,7 @@
     .scan_en   (scan_en),
     .strip_rst (strip_rst),
     .free      (boundary_free[0]),
-    .enable    (west_cea1),
+    .enable    (bank_cea),
     .clear     (west_rsta),
     .d         (south_a),
     .q         (north_a)
