# ----------------------------------------------------------------------------
# stale_request.patch : deliberate test bug, requests at reset release are ignored
# ----------------------------------------------------------------------------

--- a/build/eco-reset/src/rtl/reg_port.sv
+++ b/build/eco-reset/src/rtl/reg_port.sv
@@ -30,6 +30,7 @@
   logic        ack_seen;
   logic        request_q;
   logic        ack_q;
+  logic        stale_q;
   logic [31:0] rdata_q;
   logic        request_start;
   logic        request_done;
@@ -56,7 +57,7 @@
     .q   (ack_seen)
   );
 
-  assign request_start = req_in_q && !ack_q && !request_q && !ack_seen;
+  assign request_start = req_in_q && !stale_q && !ack_q && !request_q && !ack_seen;
   assign request_done  = request_q && ack_seen;
 
   always_ff @(posedge clk_reg) begin
@@ -77,6 +78,16 @@
     end
   end
 
+  // A request still high as the port leaves reset is taken as cut by the
+  // reset, so the port waits for it to fall.
+  always_ff @(posedge clk_reg) begin
+    if (!rst_reg_n) begin
+      stale_q <= 1'b1;
+    end else if (!req_in_q) begin
+      stale_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk_reg) begin
     if (request_done) begin
       rdata_q <= core_rdata;
