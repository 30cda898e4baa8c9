# ----------------------------------------------------------------------------
# walk_before_next.patch : deliberate test bug, STRIP held until its walk ends
# ----------------------------------------------------------------------------

--- a/build/record-path/src/rtl/tri_rebuilder.sv
+++ b/build/record-path/src/rtl/tri_rebuilder.sv
@@ -314,7 +314,7 @@
       done = emit && triangle_q == record.count[1:0];
     end else if (is_strip) begin
       emit = triangle_left && corners_ready && item_free;
-      done = emit ? mask_later == 16'd0 : !triangle_left;
+      done = (chunk_q >= chunk_last) && (emit ? mask_later == 16'd0 : !triangle_left);
     end else if (is_end) begin
       done = item_free;
     end
