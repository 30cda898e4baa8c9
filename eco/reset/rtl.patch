# ----------------------------------------------------------------------------
# rtl.patch : reset gates on the handshake outputs
# ----------------------------------------------------------------------------

--- a/rtl/gardiner_pa.sv
+++ b/rtl/gardiner_pa.sv
@@ -85,6 +85,49 @@
   );
 
   // ---------------------------------------------------------------------------
+  // Handshake outputs held low in reset
+  // ---------------------------------------------------------------------------
+
+  // The raw reset inputs gate these outputs, so that each falls with its reset
+  // rather than three edges later through the synchronizer. The flops behind
+  // them stay in reset until after the reset input rises.
+  logic tile_cmd_ready_ungated;
+  logic tri_valid_ungated;
+  logic axi_arvalid_ungated;
+  logic axi_rready_ungated;
+  logic reg_ack_ungated;
+
+  reset_gate u_tile_cmd_ready_gate (
+    .rst_n (rst_n),
+    .d     (tile_cmd_ready_ungated),
+    .q     (tile_cmd_ready)
+  );
+
+  reset_gate u_tri_valid_gate (
+    .rst_n (rst_n),
+    .d     (tri_valid_ungated),
+    .q     (tri_valid)
+  );
+
+  reset_gate u_axi_arvalid_gate (
+    .rst_n (rst_n),
+    .d     (axi_arvalid_ungated),
+    .q     (axi_arvalid)
+  );
+
+  reset_gate u_axi_rready_gate (
+    .rst_n (rst_n),
+    .d     (axi_rready_ungated),
+    .q     (axi_rready)
+  );
+
+  reset_gate u_reg_ack_gate (
+    .rst_n (rst_reg_n),
+    .d     (reg_ack_ungated),
+    .q     (reg_ack)
+  );
+
+  // ---------------------------------------------------------------------------
   // Nets between units
   // ---------------------------------------------------------------------------
 
@@ -199,7 +242,7 @@
     .clk               (clk),
     .rst_n             (core_rst_n),
     .tile_cmd_valid    (tile_cmd_valid),
-    .tile_cmd_ready    (tile_cmd_ready),
+    .tile_cmd_ready    (tile_cmd_ready_ungated),
     .tile_cmd_data     (tile_cmd_data),
     .vertex_base       (vertex_base),
     .axi_attr          (axi_attr),
@@ -233,7 +276,7 @@
   axi_read u_axi (
     .clk             (clk),
     .rst_n           (core_rst_n),
-    .axi_arvalid     (axi_arvalid),
+    .axi_arvalid     (axi_arvalid_ungated),
     .axi_arready     (axi_arready),
     .axi_arid        (axi_arid),
     .axi_araddr      (axi_araddr),
@@ -245,7 +288,7 @@
     .axi_arprot      (axi_arprot),
     .axi_arqos       (axi_arqos),
     .axi_rvalid      (axi_rvalid),
-    .axi_rready      (axi_rready),
+    .axi_rready      (axi_rready_ungated),
     .axi_rid         (axi_rid),
     .axi_rdata       (axi_rdata),
     .axi_rresp       (axi_rresp),
@@ -417,7 +460,7 @@
     .issue           (issue),
     .lane_data       (lane_data),
     .credit_return   (credit_return),
-    .tri_valid       (tri_valid),
+    .tri_valid       (tri_valid_ungated),
     .tri_ready       (tri_ready),
     .tri_data        (tri_data),
     .packet_triangle (packet_triangle),
@@ -432,7 +475,7 @@
     .clk_reg      (clk_reg),
     .rst_reg_n    (port_rst_n),
     .reg_req      (reg_req),
-    .reg_ack      (reg_ack),
+    .reg_ack      (reg_ack_ungated),
     .reg_write    (reg_write),
     .reg_addr     (reg_addr),
     .reg_wdata    (reg_wdata),
--- a/rtl/reset_gate.sv
+++ b/rtl/reset_gate.sv
@@ -0,0 +1,13 @@
+// ----------------------------------------------------------------------------
+// reset_gate.sv : output gate on a raw asynchronous reset
+// ----------------------------------------------------------------------------
+
+module reset_gate (
+  input  logic rst_n,
+  input  logic d,
+  output logic q
+);
+
+  assign q = d & rst_n;
+
+endmodule
