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
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -64,8 +64,8 @@
 2  Runs
 =======
 
-Each run reads ``tests/cases/<run>.txt``. The runs and their traffic are listed
-below.
+Each run reads ``tests/cases/<run>.txt``, except reset_outputs, which reads the
+resets case. The runs and their traffic are listed below.
 
 ================  ============================================================
 Run               Traffic and checks
@@ -114,6 +114,10 @@
 decoder_edges     as random_a, over the case's record boundaries and widths
 negative_deltas   as random_a, over negative deltas that cross vertex blocks
                   backwards (section 2.2)
+reset_outputs     the resets case with both readies high, then each reset
+                  dropped at three phases of its clock while one output it
+                  gates is held high, and an access in the first cycle after
+                  it (section 2.3)
 ================  ============================================================
 
 A core reset in the resets run withdraws the tile command, resets the AXI slave
@@ -221,6 +225,54 @@
 the release-1.0 RTL the run fails with packet mismatches alone.
 
 
+2.3  Reset outputs
+------------------
+
+The outputs ``tile_cmd_ready``, ``tri_valid``, ``axi_arvalid`` and
+``axi_rready`` are gated by ``rst_n`` itself, and ``reg_ack`` by ``rst_reg_n``.
+The reset_outputs run first sends the tiles of the resets case with
+``axi_arready`` and ``tri_ready`` high. It then drops ``rst_reg_n`` three times
+and ``rst_n`` twelve times, at three phases of the reset's clock: 10 ps after a
+rising edge, half a period after it, and 10 ps before the next one. Each phase
+takes the five outputs in the order listed below, ``rst_reg_n`` once and then
+``rst_n`` four times, before the next phase starts. Before each fall one gated
+output is held high, as listed below. The run reports a fall taken without its
+output high, since such a fall proves nothing.
+
+==================  ==========================================================
+Output held high    How
+==================  ==========================================================
+``reg_ack``         a write to AXI_ATTR whose requester keeps ``reg_req`` high
+                    after the acknowledge
+``tile_cmd_ready``  the block idle
+``tri_valid``       ``tri_ready`` held low with a tile in flight
+``axi_arvalid``     ``axi_arready`` held low with a tile in flight
+``axi_rready``      a list burst accepted, its beats held back by the slave
+==================  ==========================================================
+
+After each fall the outputs gated by that reset must be 0 one bound later, which
+is 588 ps for ``rst_n`` and 1,176 ps for ``rst_reg_n``. They must be 0 at each of
+the 10 edges of the reset as well. They must still be 0 right after the rise and
+at the first two edges after it, since the synchronized reset cannot end
+earlier. An output found high at several edges is reported once for the reset,
+with the list of those edges.
+
+After a core reset, a copy of a case tile that runs with VERTEX_BASE and
+AXI_ATTR at their reset values is offered from the first ``clk`` cycle. It must
+be taken at the first edge with ``tile_cmd_ready`` high and must finish with
+its packets. After a register-port reset, a read of AXI_ATTR is requested in the
+first ``clk_reg`` cycle. It must return the value of the write that the reset
+cut after its acknowledge. AXI_ATTR is then written back to 0 for the core
+resets that follow.
+
+On the RTL before the reset gates, whose outputs fall at the third edge of a
+reset, the run fails in Verilator with 162 errors, all of them from these checks
+and from the reset check of section 3. The testbench prints the first 40 errors,
+and with the phases taken in turn these name all five outputs. A design whose
+core leaves reset at the first edge after the rise of ``rst_n`` fails the checks
+at the rise.
+
+
 =========
 3  Checks
 =========
@@ -249,9 +301,10 @@
                                  ``tile_cmd_valid`` held with a stable payload
                                  until their handshake
 resets                           ``tile_cmd_ready``, ``tri_valid``,
-                                 ``axi_arvalid`` and ``axi_rready`` low from the
-                                 fourth cycle of a core reset, ``reg_ack`` low
-                                 in a register-port reset, ``axi_rready`` high
+                                 ``axi_arvalid`` and ``axi_rready`` low at every
+                                 ``clk`` edge that samples ``rst_n`` low,
+                                 ``reg_ack`` low at every ``clk_reg`` edge that
+                                 samples ``rst_reg_n`` low, ``axi_rready`` high
                                  and ``tile_cmd_ready`` seen high within 8
                                  cycles after a core reset
 register port                    ``reg_ack`` rises only on a request and once
@@ -272,6 +325,10 @@
                                  register access for 100,000 cycles
 ===============================  =============================================
 
+These five outputs are gated by the reset inputs themselves, so their check
+allows no edge for the synchronizers. The checks of unknown levels still start
+at the fourth edge after a reset ends.
+
 Each major check was seen to fail once: on a changed P line and a changed E
 line of a case, and with a wrapper that corrupted the design's ports (flipped,
 dropped and repeated packets, a wrong ARSIZE and ARLEN, a withdrawn AR, a
@@ -401,15 +458,16 @@
 Plusarg                Meaning
 =====================  ======================================================
 +test=<run>            the run, required
-+case=<name>           the case file, default the run's name
++case=<name>           the case file, default the run's name (resets for
+                       reset_outputs)
 +case_dir=<dir>        the folder of the case files, default tests/cases
 +seed=<n>              the random seed, default from the run's name
 +period_ns=<ns>        the ``clk`` period, default 1.176
 +timeout_us=<us>       the simulated-time watchdog, default 600
 =====================  ======================================================
 
-All eleven runs take about 5 s together in Verilator (registers 1.7 s, the
-others 0.1 s to 0.6 s each). The first ten take about 14 s in the four-state
-simulator and were run in both, which give the same results. The
+All twelve runs take about 5.5 s together in Verilator (registers 1.9 s, the
+others 0.1 s to 0.6 s each) and about 12 s in the four-state simulator with
+seed 1. They were run in both, which give the same results. The
 negative_deltas run was run once in the four-state simulator, on this RTL and
 on the release-1.0 RTL, with the same result as in Verilator.
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -5,7 +5,8 @@
 BENCH_DIR       ?= build/bench
 BENCH_TOP       := gardiner_pa_tb
 BENCH_RUNS      := workload random_a random_b backpressure errors registers \
-                   resets conflicts latency decoder_edges negative_deltas
+                   resets conflicts latency decoder_edges negative_deltas \
+                   reset_outputs
 BENCH_PERIOD    ?= 1.176
 BENCH_JOBS      ?= 4
 BENCH_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
--- a/tb/gardiner_pa_tb.sv
+++ b/tb/gardiner_pa_tb.sv
@@ -736,6 +736,12 @@
         tri_ready_percent  = 85;
         tile_gap_percent   = 10;
       end
+      "reset_outputs": begin
+        latency_min        = 2;
+        latency_max        = 12;
+        arready_mode       = READY_ALWAYS;
+        arready_percent    = 100;
+      end
       default: fail($sformatf("no run is named %s", name));
     endcase
     hold_latency_beats = (name == "latency");
@@ -747,7 +753,8 @@
       fail("no +test=NAME given");
       finish_run();
     end
-    case_file = test_name;
+    // the reset_outputs run reuses the resets case
+    case_file = (test_name == "reset_outputs") ? "resets" : test_name;
     void'($value$plusargs("case=%s", case_file));
     run_seed = seed_from(test_name, 0);
     void'($value$plusargs("seed=%d", run_seed));
@@ -777,6 +784,7 @@
       "registers":    run_registers();
       "resets":       run_resets();
       "latency":      run_latency();
+      "reset_outputs": run_reset_outputs();
       default:        run_traffic();
     endcase
     finish_run();
@@ -1674,4 +1682,324 @@
     u_register.hold_cycles  = 0;
   endtask
 
+  // ---------------------------------------------------------------- reset outputs
+  // Each reset falls while one of the outputs it gates is held high, at three
+  // phases of its clock. The outputs must be low one bound after the fall and
+  // at every edge of the reset, must stay low through its rise, and the first
+  // access offered after it must complete.
+  // The four clk outputs are checked at the AXI outputs' bound, the tightest
+  // of theirs, and reg_ack at one clk period, far inside its own.
+  localparam realtime RST_N_FALL_BOUND     = 588ps;
+  localparam realtime RST_REG_N_FALL_BOUND = 1176ps;
+  localparam realtime EDGE_GAP             = 10ps;
+  localparam realtime RISE_GAP             = 1ps;
+  localparam int      RESET_EDGES          = 10;
+  localparam int      QUIET_EDGES          = 2;
+  localparam int      TAKE_EDGES           = 16;
+  localparam int      HELD_LATENCY         = 300;
+
+  // gated outputs, the four of rst_n first
+  localparam int GATED_TILE_CMD_READY = 0;
+  localparam int GATED_TRI_VALID      = 1;
+  localparam int GATED_AXI_ARVALID    = 2;
+  localparam int GATED_AXI_RREADY     = 3;
+  localparam int GATED_REG_ACK        = 4;
+
+  string gated_names[5] = '{"tile_cmd_ready", "tri_valid", "axi_arvalid", "axi_rready", "reg_ack"};
+  string high_edges[5]  = '{"", "", "", "", ""};
+  int    high_counts[5] = '{0, 0, 0, 0, 0};
+
+  function automatic logic gated_level(int index);
+    case (index)
+      GATED_TILE_CMD_READY: return tile_cmd_ready;
+      GATED_TRI_VALID:      return tri_valid;
+      GATED_AXI_ARVALID:    return axi_arvalid;
+      GATED_AXI_RREADY:     return axi_rready;
+      default:              return reg_ack;
+    endcase
+  endfunction
+
+  function automatic realtime phase_offset(int phase, realtime period);
+    case (phase)
+      0:       return EDGE_GAP;
+      1:       return period / 2;
+      default: return period - EDGE_GAP;
+    endcase
+  endfunction
+
+  function automatic string phase_name(int phase, string clock);
+    case (phase)
+      0:       return $sformatf("just after a %s edge", clock);
+      1:       return "mid-period";
+      default: return $sformatf("just before a %s edge", clock);
+    endcase
+  endfunction
+
+  function automatic int in_ps(realtime delay);
+    return int'(delay / 1ps);
+  endfunction
+
+  // one instant, each output that is not low reported at once
+  function automatic void outputs_low(int first, int last, string when);
+    for (int i = first; i <= last; i++) begin
+      if (gated_level(i) === 1'b1)
+        fail($sformatf("%s high %s", gated_names[i], when));
+      else if (gated_level(i) !== 1'b0)
+        fail($sformatf("%s unknown %s", gated_names[i], when));
+    end
+  endfunction
+
+  // A series of edges is reported once an output, with every edge at which it
+  // was not low, so that a late fall gives one line and not one an edge.
+  function automatic void edge_low(int first, int last, int count);
+    string mark;
+    for (int i = first; i <= last; i++) begin
+      if (gated_level(i) === 1'b0)
+        continue;
+      mark = $sformatf("%0d", count);
+      if (gated_level(i) !== 1'b1)
+        mark = {mark, " (unknown)"};
+      if (high_counts[i] > 0)
+        mark = {", ", mark};
+      high_edges[i] = {high_edges[i], mark};
+      high_counts[i]++;
+    end
+  endfunction
+
+  function automatic void report_edges(int first, int last, string clock, string when);
+    string edges;
+    for (int i = first; i <= last; i++) begin
+      edges = (high_counts[i] == 1) ? "edge" : "edges";
+      if (high_counts[i] > 0)
+        fail($sformatf("%s not low at %s %s %s %s", gated_names[i], clock, edges, high_edges[i], when));
+      high_edges[i]  = "";
+      high_counts[i] = 0;
+    end
+  endfunction
+
+  // Brings the output high and keeps it there. The tile is sent for every
+  // output but tile_cmd_ready, which an idle block holds high.
+  task automatic hold_core_output(int index, int tile, output bit held);
+    longint start;
+    bit     returned = 1'b0;
+
+    case (index)
+      GATED_TILE_CMD_READY: begin
+        while (!u_tiles.idle() || accepted.size() != 0)
+          @(posedge clk);
+        settle(4);
+        held = u_tiles.idle() && accepted.size() == 0;
+      end
+      GATED_TRI_VALID: begin
+
+        // set away from the clock edge at which the sink counts the hold down
+        @(negedge clk);
+        tri_ready_hold = 1000000;
+        send_queue.push_back(tile);
+        start = cycle;
+        while (tri_valid !== 1'b1 && cycle - start < 2000)
+          @(posedge clk);
+        settle(3);
+        held = tri_ready === 1'b0;
+      end
+      GATED_AXI_ARVALID: begin
+        arready_mode    = READY_RANDOM;
+        arready_percent = 0;
+        settle(2);
+        send_queue.push_back(tile);
+        start = cycle;
+        while (axi_arvalid !== 1'b1 && cycle - start < 2000)
+          @(posedge clk);
+        settle(3);
+        held = axi_arready === 1'b0;
+      end
+      default: begin
+
+        // the beats of the accepted burst are due long after the fall
+        latency_min = HELD_LATENCY;
+        latency_max = HELD_LATENCY;
+        send_queue.push_back(tile);
+        start = cycle;
+        while (!(axi_arvalid === 1'b1 && axi_arready === 1'b1) && cycle - start < 2000)
+          @(posedge clk);
+        held = axi_arvalid === 1'b1 && axi_arready === 1'b1;
+        repeat (3) begin
+          @(posedge clk);
+          returned |= axi_rvalid === 1'b1;
+        end
+        held &= !returned;
+      end
+    endcase
+  endtask
+
+  task automatic drop_core_reset(int index, int phase, int tile, bit held);
+    realtime offset = phase_offset(phase, u_clk.period_ns * 1ns);
+    string   at     = phase_name(phase, "clk");
+    bit      taken  = 1'b0;
+
+    // fall with the output high
+    @(posedge clk);
+    #(offset);
+    if (!held || gated_level(index) !== 1'b1)
+      fail($sformatf("%s was not held high when rst_n fell %s, so its fall proves nothing",
+                     gated_names[index], at));
+    note($sformatf("reset outputs: rst_n falls %s with %s high", at, gated_names[index]));
+    rst_n = 1'b0;
+
+    // low from the bound on and at every edge
+    fork
+      begin
+        #(RST_N_FALL_BOUND);
+        outputs_low(GATED_TILE_CMD_READY, GATED_AXI_RREADY,
+                    $sformatf("%0d ps after rst_n fell %s", in_ps(RST_N_FALL_BOUND), at));
+      end
+      for (int count = 1; count <= RESET_EDGES; count++) begin
+        @(posedge clk);
+        edge_low(GATED_TILE_CMD_READY, GATED_AXI_RREADY, count);
+      end
+    join
+    report_edges(GATED_TILE_CMD_READY, GATED_AXI_RREADY, "clk", $sformatf("after rst_n fell %s", at));
+
+    // counts and mirrors restart with the registers, the slave and the sink
+    // with the run
+    triangles_seen = 0;
+    ends_seen      = 0;
+    fills_seen     = 0;
+    baseline_exact();
+    base_mirror = '0;
+    attr_mirror = '0;
+    configure(test_name);
+    tri_ready_hold = 0;
+
+    // no rise with the reset, and the tile offered from the first cycle on is
+    // taken at the first edge with tile_cmd_ready high
+    #(offset);
+    rst_n = 1'b1;
+    send_queue.push_back(tile);
+    #(RISE_GAP);
+    outputs_low(GATED_TILE_CMD_READY, GATED_AXI_RREADY, $sformatf("right after rst_n rose %s", at));
+    for (int count = 1; count <= QUIET_EDGES || (!taken && count <= TAKE_EDGES); count++) begin
+      @(posedge clk);
+      if (count <= QUIET_EDGES)
+        edge_low(GATED_TILE_CMD_READY, GATED_AXI_RREADY, count);
+      if (!taken && tile_cmd_ready === 1'b1) begin
+        taken = 1'b1;
+        if (tile_cmd_valid !== 1'b1 || tile_cmd_data !== tile_command[tile])
+          fail($sformatf("tile %0d was not offered at clk edge %0d after rst_n rose %s, when tile_cmd_ready was first high",
+                         tile, count, at));
+      end
+    end
+    report_edges(GATED_TILE_CMD_READY, GATED_AXI_RREADY, "clk", $sformatf("after rst_n rose %s", at));
+    if (!taken)
+      fail($sformatf("tile_cmd_ready still low %0d clk edges after rst_n rose %s", TAKE_EDGES, at));
+    wait_tiles('{tile}, $sformatf("tile sent after rst_n rose %s", at));
+  endtask
+
+  task automatic drop_register_reset(int phase);
+    realtime   offset = phase_offset(phase, u_clk_reg.period_ns * 1ns);
+    string     at     = phase_name(phase, "clk_reg");
+    bit [31:0] attr   = 32'h0000_0315 + 32'(phase) * 32'h0000_0211;
+    bit [31:0] rdata;
+    bit [31:0] value;
+    bit        cut;
+    bit        cut_after;
+    longint    start;
+
+    // The write is held after its acknowledge until the reset cuts it, so
+    // reg_ack stays high up to the fall.
+    u_register.setup_cycles = 0;
+    u_register.hold_cycles  = 1000;
+    u_register.acquire();
+    fork
+      u_register.transfer(1'b1, REG_AXI_ATTR, attr, rdata, cut);
+      begin
+
+        // fall with reg_ack high
+        start = cycle;
+        while (u_register.phase != PHASE_ACKED && cycle - start < 20000)
+          @(posedge clk_reg);
+        @(posedge clk_reg);
+        #(offset);
+        if (reg_ack !== 1'b1 || reg_req !== 1'b1)
+          fail($sformatf("reg_ack was not held high when rst_reg_n fell %s, so its fall proves nothing", at));
+        note($sformatf("reset outputs: rst_reg_n falls %s with reg_ack high", at));
+        rst_reg_n = 1'b0;
+        u_register.hold_cycles = 0;
+
+        // low from the bound on and at every edge
+        fork
+          begin
+            #(RST_REG_N_FALL_BOUND);
+            outputs_low(GATED_REG_ACK, GATED_REG_ACK,
+                        $sformatf("%0d ps after rst_reg_n fell %s", in_ps(RST_REG_N_FALL_BOUND), at));
+          end
+          for (int count = 1; count <= RESET_EDGES; count++) begin
+            @(posedge clk_reg);
+            edge_low(GATED_REG_ACK, GATED_REG_ACK, count);
+          end
+        join
+        report_edges(GATED_REG_ACK, GATED_REG_ACK, "clk_reg", $sformatf("after rst_reg_n fell %s", at));
+
+        // no rise with the reset, and a read offered in the first cycle
+        #(offset);
+        rst_reg_n = 1'b1;
+        fork
+          u_register.transfer(1'b0, REG_AXI_ATTR, 32'h0, value, cut_after);
+          begin
+            #(RISE_GAP);
+            outputs_low(GATED_REG_ACK, GATED_REG_ACK, $sformatf("right after rst_reg_n rose %s", at));
+            for (int count = 1; count <= QUIET_EDGES; count++) begin
+              @(posedge clk_reg);
+              edge_low(GATED_REG_ACK, GATED_REG_ACK, count);
+            end
+            report_edges(GATED_REG_ACK, GATED_REG_ACK, "clk_reg", $sformatf("after rst_reg_n rose %s", at));
+          end
+        join
+      end
+    join
+    u_register.release_port();
+
+    // the write acknowledged before the fall was done and is kept
+    attr_mirror = attr[11:0] & AXI_ATTR_MASK[11:0];
+    if (!cut)
+      fail($sformatf("AXI_ATTR write held after its acknowledge was not cut by rst_reg_n falling %s", at));
+    if (cut_after || value !== {20'h0, attr_mirror})
+      fail($sformatf("first access after rst_reg_n rose %s: AXI_ATTR reads %08h, expected %08h",
+                     at, value, {20'h0, attr_mirror}));
+  endtask
+
+  task automatic run_reset_outputs();
+    int tiles[$];
+    int next = 0;
+
+    run_program();
+    check_error_report("end of case");
+
+    // tiles with triangles that run on the reset VERTEX_BASE and AXI_ATTR
+    foreach (tile_command[t])
+      if (!tile_probe[t] && tile_base[t] == 0 && tile_attr[t] == 0 && expected[t].size() > 1)
+        tiles.push_back(t);
+    if (tiles.size() == 0) begin
+      fail("the case holds no tile with triangles that runs with VERTEX_BASE and AXI_ATTR at 0");
+      return;
+    end
+
+    // Each phase takes all five outputs in turn, so that on a design without
+    // the gates the errors that fail() prints before its limit name every one.
+    note("reset outputs: each phase against reg_ack, tile_cmd_ready, tri_valid, axi_arvalid and axi_rready");
+    for (int phase = 0; phase < 3; phase++) begin
+      drop_register_reset(phase);
+
+      // core tiles on AXI_ATTR 0
+      reg_write_value(REG_AXI_ATTR, 32'h0);
+      for (int index = GATED_TILE_CMD_READY; index <= GATED_AXI_RREADY; index++) begin
+        int tile = copy_tile(tiles[next % tiles.size()]);
+        bit held;
+        next++;
+        hold_core_output(index, tile, held);
+        drop_core_reset(index, phase, tile, held);
+      end
+    end
+  endtask
+
 endmodule
--- a/tb/protocol_checks.sv
+++ b/tb/protocol_checks.sv
@@ -38,8 +38,10 @@
   input  logic [31:0]  reg_rdata
 );
 
-  // Reset synchronizers take up to three edges to act, so a port is held to
-  // its reset value from the fourth edge of a reset on.
+  // Reset synchronizers take up to three edges to pass a reset edge, so the
+  // unknown checks start at the fourth edge after a reset ends. The handshake
+  // outputs are gated by the raw resets and are low from the first edge of a
+  // reset on.
   localparam int RESET_SETTLE   = 4;
   localparam int READY_SETTLE   = 8;
   localparam int STREAM_BEATS   = 128;
@@ -89,6 +91,11 @@
   int            stream_requests = 0;
   int            fill_requests   = 0;
 
+  function automatic string held_low(string output_name, logic level, int edges, string clock,
+                                     string reset);
+    return $sformatf("%s is %b at %s edge %0d with %s low", output_name, level, clock, edges, reset);
+  endfunction
+
   function automatic request_t sample_ar();
     request_t request;
     request.id      = axi_arid;
@@ -210,11 +217,11 @@
     end
 
     // ports held during the core reset
-    if (reset_low >= RESET_SETTLE) begin
-      if (tile_cmd_ready !== 1'b0) fail("tile_cmd_ready is not low during the core reset");
-      if (axi_rready !== 1'b0)     fail("axi_rready is not low during the core reset");
-      if (axi_arvalid !== 1'b0)    fail("axi_arvalid is not low during the core reset");
-      if (tri_valid !== 1'b0)      fail("tri_valid is not low during the core reset");
+    if (reset_low > 0) begin
+      if (tile_cmd_ready !== 1'b0) fail(held_low("tile_cmd_ready", tile_cmd_ready, reset_low, "clk", "rst_n"));
+      if (axi_rready !== 1'b0)     fail(held_low("axi_rready", axi_rready, reset_low, "clk", "rst_n"));
+      if (axi_arvalid !== 1'b0)    fail(held_low("axi_arvalid", axi_arvalid, reset_low, "clk", "rst_n"));
+      if (tri_valid !== 1'b0)      fail(held_low("tri_valid", tri_valid, reset_low, "clk", "rst_n"));
     end
 
     // known levels out of reset
@@ -328,8 +335,8 @@
       reg_reset_low = 0;
     end
 
-    if (reg_reset_low >= RESET_SETTLE && reg_ack !== 1'b0)
-      fail("reg_ack is not low during the register-port reset");
+    if (reg_reset_low > 0 && reg_ack !== 1'b0)
+      fail(held_low("reg_ack", reg_ack, reg_reset_low, "clk_reg", "rst_reg_n"));
     if (reg_reset_high >= RESET_SETTLE && $isunknown(reg_ack))
       fail("reg_ack is unknown");
     if (reg_ack === 1'b1 && $isunknown(reg_rdata))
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
