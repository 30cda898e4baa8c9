# ----------------------------------------------------------------------------
# reg_ack_reset_high.patch : deliberate test bug, the acknowledge register resets high
# ----------------------------------------------------------------------------

--- a/build/eco-reset/src/rtl/reg_port.sv
+++ b/build/eco-reset/src/rtl/reg_port.sv
@@ -62,7 +62,7 @@
   always_ff @(posedge clk_reg) begin
     if (!rst_reg_n) begin
       request_q <= 1'b0;
-      ack_q     <= 1'b0;
+      ack_q     <= 1'b1;
     end else begin
       if (request_start) begin
         request_q <= 1'b1;
