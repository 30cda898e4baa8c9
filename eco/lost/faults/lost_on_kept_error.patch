# ----------------------------------------------------------------------------
# lost_on_kept_error.patch : deliberate test bug, LOST also set by a kept error
# ----------------------------------------------------------------------------

--- a/build/lp-eco/src/rtl/reg_file.sv
+++ b/build/lp-eco/src/rtl/reg_file.sv
@@ -221,7 +221,7 @@
   // A report meeting a clear is kept as the first error, so in that cycle only
   // the fill error beside a stream error is lost.
   assign error_both    = stream_error_valid && fill_error_valid;
-  assign error_dropped = error_valid_q && !error_clear && (stream_error_valid || fill_error_valid);
+  assign error_dropped = !error_clear && (stream_error_valid || fill_error_valid);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
