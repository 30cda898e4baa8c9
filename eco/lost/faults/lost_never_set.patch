# ----------------------------------------------------------------------------
# lost_never_set.patch : deliberate test bug, LOST never set
# ----------------------------------------------------------------------------

--- a/build/lp-eco/src/rtl/reg_file.sv
+++ b/build/lp-eco/src/rtl/reg_file.sv
@@ -227,9 +227,9 @@
     if (!rst_n) begin
       lost_q <= 1'b0;
     end else if (error_clear) begin
-      lost_q <= error_both;
+      lost_q <= 1'b0;
     end else if (error_both || error_dropped) begin
-      lost_q <= 1'b1;
+      lost_q <= 1'b0;
     end
   end
 
