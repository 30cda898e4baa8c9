# ----------------------------------------------------------------------------
# window_four_beats.patch : deliberate test bug, four window beats fetched ahead
# ----------------------------------------------------------------------------

--- a/build/record-path/src/rtl/record_decoder.sv
+++ b/build/record-path/src/rtl/record_decoder.sv
@@ -90,7 +90,7 @@
   logic [3:0]   slot_taken;
   logic         ring_issue;
 
-  assign ring_issue       = (fetch_ahead_q < 4'd8) && (fetched_q != arrived_count);
+  assign ring_issue       = (fetch_ahead_q < 4'd4) && (fetched_q != arrived_count);
   assign ring_read_enable = ring_issue;
   assign ring_read_slot   = fetched_q[6:0];
 
