# ----------------------------------------------------------------------------
# stale_command.patch : deliberate test bug, commands at reset release block ready
# ----------------------------------------------------------------------------

--- a/build/eco-reset/src/rtl/stream_fetch.sv
+++ b/build/eco-reset/src/rtl/stream_fetch.sv
@@ -70,6 +70,7 @@
   logic [10:0] attr_in_q;
   logic        cmd_ready_q;
   logic        cmd_ready_seen_q;
+  logic        cmd_stale_q;
   logic        cmd_taken;
   command_t    cmd_in;
 
@@ -83,6 +84,16 @@
     end
   end
 
+  // A command still valid as the core leaves reset was offered before the
+  // reset, so ready waits until the source withdraws it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cmd_stale_q <= 1'b1;
+    end else if (!cmd_valid_in_q) begin
+      cmd_stale_q <= 1'b0;
+    end
+  end
+
   // attributes sampled at the same edge as the command
   always_ff @(posedge clk) begin
     cmd_valid_in_q    <= tile_cmd_valid;
@@ -130,7 +141,7 @@
 
   // tile_cmd_ready is a flop, so it must leave room for a command taken in
   // the cycle it was computed for
-  assign ready_next = ({1'b0, entry_count_next} + {2'b00, cmd_ready_q}) < 3'd2;
+  assign ready_next = ({1'b0, entry_count_next} + {2'b00, cmd_ready_q}) < 3'd2 && !cmd_stale_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
