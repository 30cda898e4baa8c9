# ----------------------------------------------------------------------------
# verification.patch : directed reset run and the reset checks of the copy
# ----------------------------------------------------------------------------

--- a/design.json
+++ b/design.json
@@ -1,25 +1,26 @@
 {
   "top": "gardiner_pa",
   "files": [
-    "build/eco/src/rtl/gardiner_pa_pkg.sv",
-    "build/eco/src/rtl/axi_read.sv",
-    "build/eco/src/rtl/clock_gate.sv",
-    "build/eco/src/rtl/fill_engine.sv",
-    "build/eco/src/rtl/gardiner_pa.sv",
-    "build/eco/src/rtl/pending_queue.sv",
-    "build/eco/src/rtl/read_crossbar.sv",
-    "build/eco/src/rtl/record_decoder.sv",
-    "build/eco/src/rtl/reg_file.sv",
-    "build/eco/src/rtl/reg_port.sv",
-    "build/eco/src/rtl/sram_sp_128x64.sv",
-    "build/eco/src/rtl/sram_tp_128x64.sv",
-    "build/eco/src/rtl/sram_tp_64x64.sv",
-    "build/eco/src/rtl/stream_fetch.sv",
-    "build/eco/src/rtl/sync_2ff.sv",
-    "build/eco/src/rtl/tri_output.sv",
-    "build/eco/src/rtl/tri_rebuilder.sv",
-    "build/eco/src/rtl/vertex_banks.sv",
-    "build/eco/src/rtl/vertex_lookup.sv"
+    "build/eco-reset/src/rtl/gardiner_pa_pkg.sv",
+    "build/eco-reset/src/rtl/axi_read.sv",
+    "build/eco-reset/src/rtl/clock_gate.sv",
+    "build/eco-reset/src/rtl/fill_engine.sv",
+    "build/eco-reset/src/rtl/gardiner_pa.sv",
+    "build/eco-reset/src/rtl/pending_queue.sv",
+    "build/eco-reset/src/rtl/read_crossbar.sv",
+    "build/eco-reset/src/rtl/record_decoder.sv",
+    "build/eco-reset/src/rtl/reg_file.sv",
+    "build/eco-reset/src/rtl/reg_port.sv",
+    "build/eco-reset/src/rtl/reset_gate.sv",
+    "build/eco-reset/src/rtl/sram_sp_128x64.sv",
+    "build/eco-reset/src/rtl/sram_tp_128x64.sv",
+    "build/eco-reset/src/rtl/sram_tp_64x64.sv",
+    "build/eco-reset/src/rtl/stream_fetch.sv",
+    "build/eco-reset/src/rtl/sync_2ff.sv",
+    "build/eco-reset/src/rtl/tri_output.sv",
+    "build/eco-reset/src/rtl/tri_rebuilder.sv",
+    "build/eco-reset/src/rtl/vertex_banks.sv",
+    "build/eco-reset/src/rtl/vertex_lookup.sv"
   ],
   "inc": [],
   "clocks": [
@@ -49,38 +50,39 @@
   "bench": {
     "top": "gardiner_pa_tb",
     "files": [
-      "build/eco/src/tb/gardiner_pa_tb_pkg.sv",
-      "build/eco/src/tb/clock_source.sv",
-      "build/eco/src/tb/tile_driver.sv",
-      "build/eco/src/tb/axi_read_slave.sv",
-      "build/eco/src/tb/triangle_sink.sv",
-      "build/eco/src/tb/register_requester.sv",
-      "build/eco/src/tb/packet_scoreboard.sv",
-      "build/eco/src/tb/protocol_checks.sv",
-      "build/eco/src/tb/gardiner_pa_tb.sv"
+      "build/eco-reset/src/tb/gardiner_pa_tb_pkg.sv",
+      "build/eco-reset/src/tb/clock_source.sv",
+      "build/eco-reset/src/tb/tile_driver.sv",
+      "build/eco-reset/src/tb/axi_read_slave.sv",
+      "build/eco-reset/src/tb/triangle_sink.sv",
+      "build/eco-reset/src/tb/register_requester.sv",
+      "build/eco-reset/src/tb/packet_scoreboard.sv",
+      "build/eco-reset/src/tb/protocol_checks.sv",
+      "build/eco-reset/src/tb/gardiner_pa_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco/src/tests/cases"
+      "build/eco-reset/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +case_dir=build/eco/src/tests/cases",
-      "+test=random_a +case_dir=build/eco/src/tests/cases",
-      "+test=random_b +case_dir=build/eco/src/tests/cases",
-      "+test=backpressure +case_dir=build/eco/src/tests/cases",
-      "+test=errors +case_dir=build/eco/src/tests/cases",
-      "+test=registers +case_dir=build/eco/src/tests/cases",
-      "+test=resets +case_dir=build/eco/src/tests/cases",
-      "+test=conflicts +case_dir=build/eco/src/tests/cases",
-      "+test=latency +case_dir=build/eco/src/tests/cases",
-      "+test=decoder_edges +case_dir=build/eco/src/tests/cases",
-      "+test=negative_deltas +case_dir=build/eco/src/tests/cases"
+      "+test=workload +case_dir=build/eco-reset/src/tests/cases",
+      "+test=random_a +case_dir=build/eco-reset/src/tests/cases",
+      "+test=random_b +case_dir=build/eco-reset/src/tests/cases",
+      "+test=backpressure +case_dir=build/eco-reset/src/tests/cases",
+      "+test=errors +case_dir=build/eco-reset/src/tests/cases",
+      "+test=registers +case_dir=build/eco-reset/src/tests/cases",
+      "+test=resets +case_dir=build/eco-reset/src/tests/cases",
+      "+test=conflicts +case_dir=build/eco-reset/src/tests/cases",
+      "+test=latency +case_dir=build/eco-reset/src/tests/cases",
+      "+test=decoder_edges +case_dir=build/eco-reset/src/tests/cases",
+      "+test=negative_deltas +case_dir=build/eco-reset/src/tests/cases",
+      "+test=reset_outputs +case=resets +case_dir=build/eco-reset/src/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
-  "spec": "build/eco/src/doc/interface.rst",
-  "model": "build/eco/src/model/gardiner_pa_model.py",
+  "spec": "build/eco-reset/src/doc/interface.rst",
+  "model": "build/eco-reset/src/model/gardiner_pa_model.py",
   "macros": [
     "fakeram7_128x64",
     "fakeregfile_128x64",
@@ -90,7 +92,7 @@
   "flow": {
     "config": "flow/settings.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "build/eco-reset/src/constraints/func.sdc"
     ]
   },
   "goal": {
@@ -101,4 +103,4 @@
     "kind": "own",
     "documents": []
   }
-}
\ No newline at end of file
+}
--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -13,6 +13,7 @@
   localparam int  READY_CYCLES = 8;
   localparam int  IDLE_CYCLES  = 32;
   localparam int  REPORT_LIMIT = 4;
+  localparam real GATE_NS      = 0.001;
 
   // ---------------------------------------------------------------- ports
   logic         clk            = 1'b0;
@@ -112,11 +113,15 @@
       sample(4, 4);
 
   // ---------------------------------------------------------------- resets
-  // A domain's outputs must be 0 at the end of its reset, and after a core
-  // reset tile_cmd_ready and axi_rready must rise within 8 clk cycles.
+  // A domain's handshake outputs must be 0 just after the fall of its reset,
+  // before any clock edge, and still 0 at its end. After a core reset
+  // tile_cmd_ready and axi_rready must rise within 8 clk cycles.
   task automatic core_reset(string phase);
     @(negedge clk);
     rst_n = 1'b0;
+    #(GATE_NS * 1ns);
+    check({tri_valid, axi_arvalid, axi_rready, tile_cmd_ready} === 4'b0000,
+          {phase, ": core outputs 0 at the fall of rst_n"});
     repeat (RESET_CYCLES) @(posedge clk);
     @(negedge clk);
     check({tri_valid, axi_arvalid, axi_rready, tile_cmd_ready} === 4'b0000,
@@ -132,6 +137,8 @@
   task automatic port_reset(string phase);
     @(negedge clk_reg);
     rst_reg_n = 1'b0;
+    #(GATE_NS * 1ns);
+    check(reg_ack === 1'b0, {phase, ": reg_ack 0 at the fall of rst_reg_n"});
     repeat (RESET_CYCLES) @(posedge clk_reg);
     @(negedge clk_reg);
     check(reg_ack === 1'b0, {phase, ": reg_ack 0 at the end of reset"});
