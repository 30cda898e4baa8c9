# ----------------------------------------------------------------------------
# rtl.patch : LOST bit of ERROR_STATUS and ID revision 2, release 1.5
# ----------------------------------------------------------------------------

--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -56,7 +56,7 @@
   localparam logic [7:0] ADDR_TRIANGLE_COUNT = 8'h28;
   localparam logic [7:0] ADDR_FILL_COUNT     = 8'h2C;
 
-  localparam logic [31:0] ID_VALUE = {16'h4750, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4750, 8'h02, 8'(LANES)};
 
   // ---------------------------------------------------------------------------
   // Access handshake
@@ -211,6 +211,29 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Lost errors
+  // ---------------------------------------------------------------------------
+
+  logic lost_q;
+  logic error_both;
+  logic error_dropped;
+
+  // A report meeting a clear is kept as the first error, so in that cycle only
+  // the fill error beside a stream error is lost.
+  assign error_both    = stream_error_valid && fill_error_valid;
+  assign error_dropped = error_valid_q && !error_clear && (stream_error_valid || fill_error_valid);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lost_q <= 1'b0;
+    end else if (error_clear) begin
+      lost_q <= error_both;
+    end else if (error_both || error_dropped) begin
+      lost_q <= 1'b1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------
 
@@ -289,7 +312,7 @@
       ADDR_VERTEX_BASE_LO: read_value = {base_active_q[31:8], 8'h00};
       ADDR_VERTEX_BASE_HI: read_value = {24'd0, base_active_q[39:32]};
       ADDR_AXI_ATTR:       read_value = {20'd0, axi_attr};
-      ADDR_ERROR_STATUS:   read_value = {28'd0, error_kind_q, error_valid_q};
+      ADDR_ERROR_STATUS:   read_value = {27'd0, lost_q, error_kind_q, error_valid_q};
       ADDR_ERROR_ADDR_LO:  read_value = {error_addr_q[31:4], 4'h0};
       ADDR_ERROR_ADDR_HI:  read_value = {24'd0, error_addr_q[39:32]};
       ADDR_TILE_COUNT:     read_value = tile_count_q;
