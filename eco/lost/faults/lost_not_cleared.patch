# ----------------------------------------------------------------------------
# lost_not_cleared.patch : deliberate test bug, the clear write leaves LOST set
# ----------------------------------------------------------------------------

--- a/build/lp-eco/src/rtl/reg_file.sv
+++ b/build/lp-eco/src/rtl/reg_file.sv
@@ -227,7 +227,7 @@
     if (!rst_n) begin
       lost_q <= 1'b0;
     end else if (error_clear) begin
-      lost_q <= error_both;
+      lost_q <= lost_q || error_both;
     end else if (error_both || error_dropped) begin
       lost_q <= 1'b1;
     end
