# ----------------------------------------------------------------------------
# rtl.patch : two-beat window slots and whole-record position sum
# ----------------------------------------------------------------------------

--- a/rtl/record_decoder.sv
+++ b/rtl/record_decoder.sv
@@ -67,8 +67,8 @@
   logic [11:0] beats_left_q;
   logic [7:0]  beat_q;
   logic [4:0]  nibble_q;
-  logic [2:0]  avail_q;
-  logic [2:0]  fetch_ahead_q;
+  logic [3:0]  landed_q;
+  logic [3:0]  fetch_ahead_q;
   logic [7:0]  fetched_q;
   logic        landing_q;
   logic [1:0]  landing_slot_q;
@@ -81,33 +81,58 @@
   // Window: beat j of the ring lives in slot j mod 4
   // ---------------------------------------------------------------------------
 
+  // Each slot holds two beats, the one in the window and the one four beats
+  // later, so the beats behind the window are read from the ring before the
+  // decoder reaches them. A slot's read side flips in the cycle its window
+  // beat is taken, which puts the next beat in the window at once.
   logic [127:0] window_q [4];
   logic [1:0]   window_resp_q [4];
-  logic [3:0]   slot_clk;
+  logic [3:0]   slot_taken;
   logic         ring_issue;
 
-  assign ring_issue       = (fetch_ahead_q < 3'd4) && (fetched_q != arrived_count);
+  assign ring_issue       = (fetch_ahead_q < 4'd8) && (fetched_q != arrived_count);
   assign ring_read_enable = ring_issue;
   assign ring_read_slot   = fetched_q[6:0];
 
   for (genvar slot = 0; slot < 4; slot++) begin : g_slot
-    clock_gate u_gate (
-      .clk         (clk),
-      .enable      (landing_q && landing_slot_q == slot),
-      .test_enable (scan_en),
-      .gated_clk   (slot_clk[slot])
-    );
-
-    logic [127:0] data_q;
-    logic [1:0]   resp_q;
-
-    always_ff @(posedge slot_clk[slot]) begin
-      data_q <= ring_read_data;
-      resp_q <= ring_read_resp;
+    logic         write_side_q;
+    logic         read_side_q;
+    logic [1:0]   side_clk;
+    logic [127:0] side_data [2];
+    logic [1:0]   side_resp [2];
+
+    for (genvar side = 0; side < 2; side++) begin : g_side
+      clock_gate u_gate (
+        .clk         (clk),
+        .enable      (landing_q && landing_slot_q == slot && write_side_q == side),
+        .test_enable (scan_en),
+        .gated_clk   (side_clk[side])
+      );
+
+      logic [127:0] data_q;
+      logic [1:0]   resp_q;
+
+      always_ff @(posedge side_clk[side]) begin
+        data_q <= ring_read_data;
+        resp_q <= ring_read_resp;
+      end
+
+      assign side_data[side] = data_q;
+      assign side_resp[side] = resp_q;
     end
 
-    assign window_q[slot]      = data_q;
-    assign window_resp_q[slot] = resp_q;
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        write_side_q <= 1'b0;
+        read_side_q  <= 1'b0;
+      end else begin
+        write_side_q <= write_side_q ^ (landing_q && landing_slot_q == slot);
+        read_side_q  <= read_side_q ^ slot_taken[slot];
+      end
+    end
+
+    assign window_q[slot]      = read_side_q ? side_data[1] : side_data[0];
+    assign window_resp_q[slot] = read_side_q ? side_resp[1] : side_resp[0];
   end
 
   // ---------------------------------------------------------------------------
@@ -197,7 +222,7 @@
   // beats b .. b+3: past the list, not yet in the window, or marked bad
   for (genvar i = 0; i < 4; i++) begin : g_beat
     assign beat_beyond[i]  = beats_left_q <= i;
-    assign beat_absent[i]  = avail_q <= i;
+    assign beat_absent[i]  = landed_q <= i;
     assign beat_error[i]   = window_resp_q[2'(beat_q[1:0] + i)][1];
     assign beat_problem[i] = beat_beyond[i] || beat_absent[i] || beat_error[i];
   end
@@ -250,36 +275,47 @@
   // Position update, discard and tile start
   // ---------------------------------------------------------------------------
 
+  logic [2:0]  window_landed;
   logic [2:0]  discard;
   logic        discard_done;
   logic [2:0]  idle_advance;
+  logic [2:0]  taken;
   logic [7:0]  beat_base;
-  logic [2:0]  avail_base;
-  logic [2:0]  fetch_ahead_base;
+  logic [3:0]  landed_base;
+  logic [3:0]  fetch_ahead_base;
   logic [11:0] beats_left_base;
   logic [7:0]  beat_after [4];
-  logic [2:0]  avail_after [4];
-  logic [2:0]  fetch_ahead_after [4];
+  logic [3:0]  landed_after [4];
+  logic [3:0]  fetch_ahead_after [4];
   logic [11:0] beats_left_after [4];
 
-  assign discard      = (beats_left_q < {9'd0, avail_q}) ? beats_left_q[2:0] : avail_q;
-  assign discard_done = beats_left_q <= {9'd0, avail_q};
-  assign tile_pop     = !running_q && discard_done && tile_valid;
-  assign idle_advance = running_q ? 3'd0 : discard;
+  // between tiles at most the four window beats are dropped a cycle
+  assign window_landed = (landed_q > 4'd4) ? 3'd4 : landed_q[2:0];
+  assign discard       = (beats_left_q < {9'd0, window_landed}) ? beats_left_q[2:0] : window_landed;
+  assign discard_done  = beats_left_q <= {9'd0, window_landed};
+  assign tile_pop      = !running_q && discard_done && tile_valid;
+  assign idle_advance  = running_q ? 3'd0 : discard;
 
   // every next state for each beat advance, picked once the step is known
   assign beat_base        = beat_q + {5'd0, idle_advance};
-  assign avail_base       = avail_q - idle_advance + {2'd0, landing_q};
-  assign fetch_ahead_base = fetch_ahead_q - idle_advance + {2'd0, ring_issue};
+  assign landed_base      = landed_q - {1'b0, idle_advance} + {3'd0, landing_q};
+  assign fetch_ahead_base = fetch_ahead_q - {1'b0, idle_advance} + {3'd0, ring_issue};
   assign beats_left_base  = beats_left_q - {9'd0, idle_advance};
 
   for (genvar a = 0; a < 4; a++) begin : g_after
     assign beat_after[a]        = beat_base + 8'(a);
-    assign avail_after[a]       = avail_base - 3'(a);
-    assign fetch_ahead_after[a] = fetch_ahead_base - 3'(a);
+    assign landed_after[a]      = landed_base - 4'(a);
+    assign fetch_ahead_after[a] = fetch_ahead_base - 4'(a);
     assign beats_left_after[a]  = beats_left_base - 12'(a);
   end
 
+  // window beats taken this cycle, counted from the slot of beat_q
+  assign taken = record_step ? {1'b0, advance} : idle_advance;
+
+  for (genvar slot = 0; slot < 4; slot++) begin : g_taken
+    assign slot_taken[slot] = 3'(2'(slot - beat_q[1:0])) < taken;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       running_q     <= 1'b0;
@@ -287,13 +323,13 @@
       beats_left_q  <= 12'd0;
       beat_q        <= 8'd0;
       nibble_q      <= 5'd0;
-      avail_q       <= 3'd0;
-      fetch_ahead_q <= 3'd0;
+      landed_q      <= 4'd0;
+      fetch_ahead_q <= 4'd0;
       fetched_q     <= 8'd0;
       landing_q     <= 1'b0;
     end else begin
       beat_q        <= record_step ? beat_after[advance] : beat_base;
-      avail_q       <= record_step ? avail_after[advance] : avail_base;
+      landed_q      <= record_step ? landed_after[advance] : landed_base;
       fetch_ahead_q <= record_step ? fetch_ahead_after[advance] : fetch_ahead_base;
       fetched_q     <= fetched_q + {7'd0, ring_issue};
       landing_q     <= ring_issue;
--- a/rtl/tri_rebuilder.sv
+++ b/rtl/tri_rebuilder.sv
@@ -27,7 +27,9 @@
     logic [3:0]            offset;
   } position_t;
 
-  localparam int CHUNKS = (RECORD_DELTAS + 3) / 4;
+  localparam int CHUNKS        = (RECORD_DELTAS + 3) / 4;
+  localparam int NET_BITS      = DELTA_BITS + $clog2(RECORD_DELTAS);
+  localparam int POSITION_BITS = $bits(position_t);
 
   // ---------------------------------------------------------------------------
   // State
@@ -36,12 +38,15 @@
   // Positions are worked out four deltas a cycle from the record's first cycle,
   // ahead of the triangles, so a masked gap costs no cycle. Position i is the
   // vertex named by delta i. Progress returns to zero when the record is done.
+  // The position after the record is summed whole in its first cycle, so the
+  // next record need not wait for the walk once every triangle has been sent.
   logic                 started_q;
   logic [2:0]           chunk_q;
   logic [1:0]           triangle_q;
   logic [15:0]          taken_q;
   logic                 emitted_q;
   position_t            current_q;
+  position_t            walk_q;
   position_t            position_q [RECORD_DELTAS];
   logic [PRIM_BITS-1:0] prim_q;
   logic                 item_valid_q;
@@ -94,7 +99,6 @@
   logic [4:0] delta_last;
   logic [2:0] chunk_last;
   logic       accumulate;
-  logic       chunk_final;
 
   // LIST: 3 deltas a triangle, STRIP: n + 2
   always_comb begin
@@ -107,7 +111,34 @@
   assign delta_last  = delta_count - 5'd1;
   assign chunk_last  = delta_last[4:2];
   assign accumulate  = (is_list || is_strip) && chunk_q <= chunk_last;
-  assign chunk_final = chunk_q >= chunk_last;
+
+  // ---------------------------------------------------------------------------
+  // Position after the record
+  // ---------------------------------------------------------------------------
+
+  // a balanced tree of the record's deltas, those past its last read as 0
+  logic [RECORD_DELTAS-1:0][NET_BITS-1:0] net_leaf;
+  logic [8:0][NET_BITS-1:0]               net_pair;
+  logic [4:0][NET_BITS-1:0]               net_quad;
+  logic [NET_BITS-1:0]                    net_delta;
+  position_t                              end_position;
+
+  for (genvar j = 0; j < RECORD_DELTAS; j++) begin : g_net_leaf
+    assign net_leaf[j] = (5'(j) < delta_count) ? NET_BITS'($signed(record.delta[j])) : '0;
+  end
+
+  for (genvar j = 0; j < 9; j++) begin : g_net_pair
+    assign net_pair[j] = net_leaf[2 * j] + net_leaf[2 * j + 1];
+  end
+
+  assign net_quad[0] = net_pair[0] + net_pair[1];
+  assign net_quad[1] = net_pair[2] + net_pair[3];
+  assign net_quad[2] = net_pair[4] + net_pair[5];
+  assign net_quad[3] = net_pair[6] + net_pair[7];
+  assign net_quad[4] = net_pair[8];
+  assign net_delta   = (net_quad[0] + net_quad[1]) + ((net_quad[2] + net_quad[3]) + net_quad[4]);
+
+  assign end_position = (is_list || is_strip) ? base + POSITION_BITS'($signed(net_delta)) : base;
 
   // ---------------------------------------------------------------------------
   // Four deltas a cycle
@@ -124,7 +155,7 @@
   logic [3:0][2:0]            carry_sum;
   logic [3:0][BLOCK_BITS-1:0] partial_block;
   position_t [3:0]            moved;
-  position_t                  current_after;
+  position_t                  walk_start;
 
   // deltas past the record's last read as 0 and are never used
   always_comb begin
@@ -140,10 +171,12 @@
     end
   end
 
+  assign walk_start = fresh ? base : walk_q;
+
   always_comb begin
     logic [4:0] offset_sum;
     logic [3:0] offset_before;
-    offset_before = base.offset;
+    offset_before = walk_start.offset;
     for (int i = 0; i < 4; i++) begin
       offset_sum      = {1'b0, offset_before} + {1'b0, delta[i][3:0]};
       offset_after[i] = offset_sum[3:0];
@@ -162,14 +195,11 @@
   assign carry_sum[3] = carry_sum[2] + {2'd0, block_carry[3]};
 
   for (genvar i = 0; i < 4; i++) begin : g_moved
-    assign partial_block[i] = base.block + BLOCK_BITS'($signed(high_sum[i]));
+    assign partial_block[i] = walk_start.block + BLOCK_BITS'($signed(high_sum[i]));
     assign moved[i].block   = partial_block[i] + {29'd0, carry_sum[i]};
     assign moved[i].offset  = offset_after[i];
   end
 
-  // the running position after the record's last delta
-  assign current_after = chunk_final ? moved[delta_last[1:0]] : moved[3];
-
   // ---------------------------------------------------------------------------
   // Next triangle
   // ---------------------------------------------------------------------------
@@ -284,7 +314,7 @@
       done = emit && triangle_q == record.count[1:0];
     end else if (is_strip) begin
       emit = triangle_left && corners_ready && item_free;
-      done = chunk_final && (emit ? mask_later == 16'd0 : !triangle_left);
+      done = emit ? mask_later == 16'd0 : !triangle_left;
     end else if (is_end) begin
       done = item_free;
     end
@@ -310,7 +340,8 @@
   );
 
   always_ff @(posedge state_clk) begin
-    current_q <= accumulate ? current_after : base;
+    current_q <= fresh ? end_position : current_q;
+    walk_q    <= moved[3];
     prim_q    <= prim_next;
     emitted_q <= (emitted_q && !tile_start) || emit;
   end
