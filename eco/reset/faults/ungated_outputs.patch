# ----------------------------------------------------------------------------
# ungated_outputs.patch : deliberate test bug, the outputs pass ungated
# ----------------------------------------------------------------------------

--- a/build/eco-reset/src/rtl/reset_gate.sv
+++ b/build/eco-reset/src/rtl/reset_gate.sv
@@ -8,6 +8,6 @@
   output logic q
 );
 
-  assign q = d & rst_n;
+  assign q = d;
 
 endmodule
