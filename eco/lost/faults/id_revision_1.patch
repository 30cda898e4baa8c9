# ----------------------------------------------------------------------------
# id_revision_1.patch : deliberate test bug, ID still at revision 1
# ----------------------------------------------------------------------------

--- a/build/lp-eco/src/rtl/reg_file.sv
+++ b/build/lp-eco/src/rtl/reg_file.sv
@@ -56,7 +56,7 @@
   localparam logic [7:0] ADDR_TRIANGLE_COUNT = 8'h28;
   localparam logic [7:0] ADDR_FILL_COUNT     = 8'h2C;
 
-  localparam logic [31:0] ID_VALUE = {16'h4750, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4750, 8'h01, 8'(LANES)};
 
   // ---------------------------------------------------------------------------
   // Access handshake
