// ----------------------------------------------------------------------------
// vertex_lookup.sv : vertex block cache tag lookup
// ----------------------------------------------------------------------------

module vertex_lookup
  import gardiner_pa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  item_valid,
  output logic                  item_ready,
  input  item_t                 item,

  input  logic                  front_idle,
  input  logic                  invalidate_req,
  output logic                  invalidate_done,

  output logic                  fill_request_valid,
  input  logic                  fill_request_ready,
  output logic [5:0]            fill_request_slot,
  output logic [BLOCK_BITS-1:0] fill_request_block,

  input  logic                  fill_done_valid,
  input  logic [5:0]            fill_done_slot,
  input  logic                  fill_done_error,

  input  logic [LANES-1:0]      release_valid,
  input  logic [LANES-1:0][5:0] release_slot,

  output logic                  enqueue_valid,
  input  logic                  enqueue_ready,
  output queue_entry_t          enqueue_entry,

  output logic [SLOTS-1:0]      slot_pending,
  output logic [SLOTS-1:0]      slot_error
);

  // ==========================================================================
  // Tag state
  // ==========================================================================

  logic [SETS-1:0][WAYS-1:0][TAG_BITS-1:0] tag_table;
  logic [SLOTS-1:0]                        slot_valid;
  logic [SLOTS-1:0][7:0]                   reference_count;
  logic [SETS-1:0][2:0]                    lru_state;

  logic [SLOTS-1:0]                        unreferenced;

  logic [SETS-1:0][WAYS-1:0]               valid_by_set;
  logic [SETS-1:0][WAYS-1:0]               pending_by_set;
  logic [SETS-1:0][WAYS-1:0]               unreferenced_by_set;

  assign valid_by_set        = slot_valid;
  assign pending_by_set      = slot_pending;
  assign unreferenced_by_set = unreferenced;

  // ---------------------------------------------------------------- pseudo-LRU
  // Bit 0 points to the half holding the next victim (1 = ways 2 and 3),
  // bits 1 and 2 to the victim way inside each half.
  function automatic logic [2:0] lru_touch(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] next_state;
    next_state = state;
    if (way[1]) begin
      next_state[0] = 1'b0;
      next_state[2] = !way[0];
    end else begin
      next_state[0] = 1'b1;
      next_state[1] = !way[0];
    end
    return next_state;
  endfunction

  // Victim way, empty ways first
  function automatic logic [1:0] victim_pick(input logic [2:0] state,
                                             input logic [3:0] free,
                                             input logic [3:0] empty);
    logic       right;
    logic [1:0] way;
    if (empty[0]) begin
      way = 2'd0;
    end else if (empty[1]) begin
      way = 2'd1;
    end else if (empty[2]) begin
      way = 2'd2;
    end else if (empty[3]) begin
      way = 2'd3;
    end else begin
      right = state[0] ? (free[2] | free[3]) : !(free[0] | free[1]);
      if (right) begin
        way = {1'b1, state[2] ? free[3] : !free[2]};
      end else begin
        way = {1'b0, state[1] ? free[1] : !free[0]};
      end
    end
    return way;
  endfunction

  // ==========================================================================
  // Input skid buffer
  // ==========================================================================

  logic  skid_valid;
  item_t skid_item;
  logic  t0_valid;
  item_t t0_item;
  logic  t1_load;

  assign item_ready = !skid_valid;
  assign t0_valid   = skid_valid | item_valid;
  assign t0_item    = skid_valid ? skid_item : item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= t0_valid & !t1_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && item_valid) begin
      skid_item <= item;
    end
  end

  // ==========================================================================
  // T0: set select and tag compare
  // ==========================================================================

  logic                           t1_valid;
  item_t                          t1_item;

  logic [LANES-1:0]               t0_lookup;
  logic [LANES-1:0][3:0]          t0_set;
  logic [LANES-1:0][TAG_BITS-1:0] t0_tag;
  logic [LANES-1:0][WAYS-1:0]     t0_way_hit;
  logic [LANES-1:0]               t0_hit;
  logic [LANES-1:0][1:0]          t0_way;
  logic [LANES-1:0][LANES-1:0]    t0_same;
  logic [LANES-1:0][LANES-1:0]    t0_match;
  logic [SLOTS-1:0]               t0_hit_slot;

  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      t0_lookup[v] = t0_valid & !t0_item.tile_end & !t0_item.vertex[v].reuse;
      t0_set[v]    = t0_item.vertex[v].block[3:0];
      t0_tag[v]    = t0_item.vertex[v].block[BLOCK_BITS-1:4];
      for (int w = 0; w < WAYS; w++) begin
        t0_way_hit[v][w] = valid_by_set[t0_set[v]][w] & (tag_table[t0_set[v]][w] == t0_tag[v]);
      end
      t0_hit[v] = t0_lookup[v] & (|t0_way_hit[v]);
      t0_way[v] = {t0_way_hit[v][3] | t0_way_hit[v][2], t0_way_hit[v][3] | t0_way_hit[v][1]};
    end
  end

  // Block matches
  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      for (int u = 0; u < LANES; u++) begin
        t0_same[v][u]  = (u != v) & (t0_item.vertex[v].block == t0_item.vertex[u].block);
        t0_match[v][u] = (t0_item.vertex[v].block == t1_item.vertex[u].block);
      end
    end
  end

  // Slots hit in T0 are kept from error invalidation in this cycle, because
  // the hit takes its reference only in T1.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      t0_hit_slot[s] = 1'b0;
      for (int v = 0; v < LANES; v++) begin
        t0_hit_slot[s] = t0_hit_slot[s] | (t0_lookup[v] & t0_way_hit[v][s % WAYS] & (t0_set[v] == 4'(s / WAYS)));
      end
    end
  end

  // ==========================================================================
  // T1: hits, allocation, references, enqueue
  // ==========================================================================

  logic                          t1_first;
  logic [LANES-1:0]              t1_resolved;
  logic [LANES-1:0][5:0]         t1_slot;
  logic [LANES-1:0]              t1_hit;
  logic [LANES-1:0][1:0]         t1_way;
  logic [LANES-1:0][LANES-1:0]   t1_same;
  logic [LANES-1:0][LANES-1:0]   t1_match;

  logic                          allocated;
  logic [LANES-1:0]              allocated_lane;
  logic [5:0]                    allocated_slot;

  logic [LANES-1:0][3:0]         t1_set;
  logic [LANES-1:0][5:0]         t1_hit_slot;
  logic [LANES-1:0]              evicted;
  logic [LANES-1:0]              forwarded;
  logic [LANES-1:0]              hit_now;
  logic [LANES-1:0][5:0]         hit_slot;
  logic [LANES-1:0]              miss;

  // ---------------------------------------------------------------- hits
  // T0 compared against the tags before the last cycle's allocation: a hit on
  // the way just replaced is dropped, and a block just allocated is a hit.
  // Hits are taken in the first T1 cycle only, later cycles allocate.
  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      t1_set[v]      = t1_item.vertex[v].block[3:0];
      t1_hit_slot[v] = {t1_set[v], t1_way[v]};
      evicted[v]     = t1_first & allocated & (t1_hit_slot[v] == allocated_slot);
      forwarded[v]   = t1_first & allocated & (|(t1_match[v] & allocated_lane));
      hit_now[v]     = t1_valid & !t1_resolved[v] & (forwarded[v] | (t1_hit[v] & !evicted[v]));
      hit_slot[v]    = forwarded[v] ? allocated_slot : t1_hit_slot[v];
      miss[v]        = t1_valid & !t1_resolved[v] & !hit_now[v];
    end
  end

  // ---------------------------------------------------------------- victim per lane
  logic [LANES-1:0][WAYS-1:0]    free_way;
  logic [LANES-1:0][WAYS-1:0]    empty_way;
  logic [LANES-1:0][1:0]         victim_way;

  // Ways hit by this triangle take their reference only at the end of this
  // cycle, so they are excluded here.
  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      for (int w = 0; w < WAYS; w++) begin
        free_way[v][w] = !pending_by_set[t1_set[v]][w] & unreferenced_by_set[t1_set[v]][w];
        for (int u = 0; u < LANES; u++) begin
          if (t1_hit[u] && (t1_hit_slot[u] == {t1_set[v], 2'(w)})) begin
            free_way[v][w] = 1'b0;
          end
        end
        empty_way[v][w] = free_way[v][w] & !valid_by_set[t1_set[v]][w];
      end
      victim_way[v] = victim_pick(lru_state[t1_set[v]], free_way[v], empty_way[v]);
    end
  end

  // ---------------------------------------------------------------- allocation
  logic [LANES-1:0]              first_miss;
  logic [LANES-1:0]              miss_group;
  logic                          allocate;
  logic [3:0]                    alloc_set;
  logic [1:0]                    alloc_way;
  logic [5:0]                    alloc_slot;
  logic [BLOCK_BITS-1:0]         alloc_block;
  logic [LANES-1:0]              alloc_now;

  always_comb begin
    first_miss  = miss & ~(miss - LANES'(1));
    allocate    = 1'b0;
    alloc_set   = '0;
    alloc_way   = '0;
    alloc_block = '0;
    for (int v = 0; v < LANES; v++) begin
      if (first_miss[v]) begin
        allocate    = (|free_way[v]) & fill_request_ready;
        alloc_set   = t1_set[v];
        alloc_way   = victim_way[v];
        alloc_block = t1_item.vertex[v].block;
      end
    end
    alloc_slot = {alloc_set, alloc_way};
    for (int v = 0; v < LANES; v++) begin
      miss_group[v] = miss[v] & (first_miss[v] | (|(first_miss & t1_same[v])));
      alloc_now[v]  = allocate & miss_group[v];
    end
  end

  assign fill_request_valid = allocate;
  assign fill_request_slot  = alloc_slot;
  assign fill_request_block = alloc_block;

  // ---------------------------------------------------------------- resolution and enqueue
  logic [LANES-1:0]              resolved_next;
  logic [LANES-1:0][5:0]         slot_next;
  logic                          t1_leave;

  always_comb begin
    for (int v = 0; v < LANES; v++) begin
      resolved_next[v] = t1_resolved[v] | hit_now[v] | alloc_now[v];
      if (hit_now[v]) begin
        slot_next[v] = hit_slot[v];
      end else if (alloc_now[v]) begin
        slot_next[v] = alloc_slot;
      end else begin
        slot_next[v] = t1_slot[v];
      end
    end
  end

  assign t1_leave      = t1_valid & (&resolved_next) & enqueue_ready;
  assign t1_load       = !t1_valid | t1_leave;
  assign enqueue_valid = t1_leave;

  always_comb begin
    enqueue_entry.tile_end     = t1_item.tile_end;
    enqueue_entry.empty        = t1_item.empty;
    enqueue_entry.stream_error = t1_item.stream_error;
    for (int v = 0; v < LANES; v++) begin
      enqueue_entry.reuse[v]  = t1_item.vertex[v].reuse;
      enqueue_entry.slot[v]   = slot_next[v];
      enqueue_entry.offset[v] = t1_item.vertex[v].offset;
    end
    if (t1_item.tile_end) begin
      enqueue_entry.prim_id = PRIM_BITS'(t1_item.tile_id);
    end else begin
      enqueue_entry.prim_id = t1_item.prim_id;
    end
  end

  // ---------------------------------------------------------------- T1 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid  <= 1'b0;
      allocated <= 1'b0;
    end else begin
      if (t1_load) begin
        t1_valid <= t0_valid;
      end
      allocated <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    allocated_lane <= first_miss;
    allocated_slot <= alloc_slot;
    if (t1_load) begin
      t1_first <= 1'b1;
      if (t0_valid) begin
        t1_item  <= t0_item;
        t1_hit   <= t0_hit;
        t1_way   <= t0_way;
        t1_same  <= t0_same;
        t1_match <= t0_match;
        for (int v = 0; v < LANES; v++) begin
          t1_resolved[v] <= t0_item.tile_end | t0_item.vertex[v].reuse;
        end
      end
    end else begin
      t1_first    <= 1'b0;
      t1_hit      <= '0;
      t1_resolved <= resolved_next;
      t1_slot     <= slot_next;
    end
  end

  // ==========================================================================
  // Tag state update
  // ==========================================================================

  logic [SLOTS-1:0][1:0]         hit_increment;
  logic [SLOTS-1:0][1:0]         decrement;
  logic [SLOTS-1:0][7:0]         kept_count;
  logic [SLOTS-1:0]              alloc_here;
  logic [1:0]                    alloc_count;
  logic [SLOTS-1:0]              touched;
  logic [SLOTS-1:0]              invalidate_error;
  logic [SETS-1:0]               tag_write;
  logic                          all_unreferenced;
  logic                          invalidate_start;

  // A slot is allocated only while unreferenced, not hit by this triangle and
  // with no release on the way, so its new count is the allocating group's
  // size. This keeps the late allocation out of the count adders.
  always_comb begin
    alloc_count = '0;
    for (int v = 0; v < LANES; v++) begin
      alloc_count = alloc_count + 2'(miss_group[v]);
    end
    for (int s = 0; s < SLOTS; s++) begin
      hit_increment[s] = '0;
      decrement[s]     = '0;
      for (int v = 0; v < LANES; v++) begin
        if (hit_now[v] && (hit_slot[v] == 6'(s))) begin
          hit_increment[s] = hit_increment[s] + 2'd1;
        end
        if (release_valid[v] && (release_slot[v] == 6'(s))) begin
          decrement[s] = decrement[s] + 2'd1;
        end
      end
      kept_count[s]       = reference_count[s] + 8'(hit_increment[s]) - 8'(decrement[s]);
      alloc_here[s]       = allocate & (alloc_slot == 6'(s));
      touched[s]          = alloc_here[s] | (hit_increment[s] != 2'd0);
      invalidate_error[s] = slot_valid[s] & slot_error[s] & unreferenced[s] & !touched[s] & !t0_hit_slot[s];
    end
    for (int s = 0; s < SETS; s++) begin
      tag_write[s] = allocate & (alloc_set == 4'(s));
    end
  end

  assign all_unreferenced = &unreferenced;
  assign invalidate_start = invalidate_req & !invalidate_done & front_idle & !skid_valid & !t1_valid & all_unreferenced;

  // ---------------------------------------------------------------- tags, gated per set
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic                          set_clk;
    logic [WAYS-1:0][TAG_BITS-1:0] way_tag;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_write[s]),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      way_tag[alloc_way] <= alloc_block[BLOCK_BITS-1:4];
    end

    assign tag_table[s] = way_tag;
  end

  // ---------------------------------------------------------------- slot status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid      <= '0;
      slot_pending    <= '0;
      reference_count <= '0;
      unreferenced    <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (alloc_here[s]) begin
          reference_count[s] <= 8'(alloc_count);
          unreferenced[s]    <= 1'b0;
        end else begin
          reference_count[s] <= kept_count[s];
          unreferenced[s]    <= (kept_count[s] == 8'd0);
        end
        if (alloc_here[s]) begin
          slot_valid[s]   <= 1'b1;
          slot_pending[s] <= 1'b1;
        end else begin
          if (invalidate_start || invalidate_error[s]) begin
            slot_valid[s] <= 1'b0;
          end
          if (fill_done_valid && (fill_done_slot == 6'(s))) begin
            slot_pending[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_here[s]) begin
        slot_error[s] <= 1'b0;
      end else if (fill_done_valid && (fill_done_slot == 6'(s))) begin
        slot_error[s] <= fill_done_error;
      end
    end
  end

  // ---------------------------------------------------------------- pseudo-LRU update
  logic [SETS-1:0][2:0]          lru_next;

  always_comb begin
    lru_next = lru_state;
    for (int s = 0; s < SETS; s++) begin
      for (int v = 0; v < LANES; v++) begin
        if ((hit_now[v] || alloc_now[v]) && (slot_next[v][5:2] == 4'(s))) begin
          lru_next[s] = lru_touch(lru_next[s], slot_next[v][1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_state <= '0;
    end else begin
      lru_state <= lru_next;
    end
  end

  // ---------------------------------------------------------------- invalidation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_done <= 1'b0;
    end else begin
      invalidate_done <= invalidate_start;
    end
  end

endmodule
