// ----------------------------------------------------------------------------
// tri_rebuilder.sv : vertex positions and triangles from records
// ----------------------------------------------------------------------------

module tri_rebuilder
  import gardiner_pa_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,

  // records from the decoder
  input  logic    record_valid,
  output logic    record_ready,
  input  record_t record,

  // items to the lookup
  output logic    item_valid,
  input  logic    item_ready,
  output item_t   item,

  output logic    rebuilder_idle
);

  typedef struct packed {
    logic [BLOCK_BITS-1:0] block;
    logic [3:0]            offset;
  } position_t;

  localparam int CHUNKS = (RECORD_DELTAS + 3) / 4;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Positions are worked out four deltas a cycle from the record's first cycle,
  // ahead of the triangles, so a masked gap costs no cycle. Position i is the
  // vertex named by delta i. Progress returns to zero when the record is done.
  logic                 started_q;
  logic [2:0]           chunk_q;
  logic [1:0]           triangle_q;
  logic [15:0]          taken_q;
  logic                 emitted_q;
  position_t            current_q;
  position_t            position_q [RECORD_DELTAS];
  logic [PRIM_BITS-1:0] prim_q;
  logic                 item_valid_q;
  item_t                item_q;

  // ---------------------------------------------------------------------------
  // Record start: tile start and folded BLOCK and PRIM records
  // ---------------------------------------------------------------------------

  logic                 fresh;
  logic                 tile_start;
  position_t            base;
  logic [PRIM_BITS-1:0] base_prim;
  logic                 is_list;
  logic                 is_strip;
  logic                 is_end;

  assign fresh      = !started_q;
  assign tile_start = fresh && record.first;

  always_comb begin
    base = current_q;
    if (fresh && record.set_position) begin
      base.block  = record.block;
      base.offset = record.offset;
    end else if (tile_start) begin
      base.block  = record.block;
      base.offset = 4'd0;
    end
  end

  always_comb begin
    base_prim = prim_q;
    if (fresh && record.set_prim) begin
      base_prim = record.value;
    end else if (tile_start) begin
      base_prim = '0;
    end
  end

  assign is_list  = record.kind == KIND_LIST;
  assign is_strip = record.kind == KIND_STRIP;
  assign is_end   = record.kind == KIND_END;

  // ---------------------------------------------------------------------------
  // Delta chunks
  // ---------------------------------------------------------------------------

  logic [4:0] delta_count;
  logic [4:0] delta_last;
  logic [2:0] chunk_last;
  logic       accumulate;
  logic       chunk_final;

  // LIST: 3 deltas a triangle, STRIP: n + 2
  always_comb begin
    delta_count = {1'b0, record.count} + 5'd3;
    if (is_list) begin
      delta_count = 5'd3 * ({3'd0, record.count[1:0]} + 5'd1);
    end
  end

  assign delta_last  = delta_count - 5'd1;
  assign chunk_last  = delta_last[4:2];
  assign accumulate  = (is_list || is_strip) && chunk_q <= chunk_last;
  assign chunk_final = chunk_q >= chunk_last;

  // ---------------------------------------------------------------------------
  // Four deltas a cycle, release-1.0 rule
  // ---------------------------------------------------------------------------

  // A negative delta moves the block back by its magnitude over 16 without a
  // borrow from the offset, which is the release-1.0 behaviour. The block sums
  // are split so that the offset carries join only in a last small add.
  logic [3:0][DELTA_BITS-1:0] delta;
  logic [3:0][3:0]            offset_after;
  logic [3:0]                 block_carry;
  logic [3:0][13:0]           high_sum;
  logic [3:0][2:0]            carry_sum;
  logic [3:0][BLOCK_BITS-1:0] partial_block;
  position_t [3:0]            moved;
  position_t                  current_after;

  // deltas past the record's last read as 0 and are never used
  always_comb begin
    delta = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      if (int'(chunk_q) == c) begin
        for (int i = 0; i < 4; i++) begin
          if (4 * c + i < RECORD_DELTAS) begin
            delta[i] = record.delta[4 * c + i];
          end
        end
      end
    end
  end

  always_comb begin
    logic [4:0] offset_sum;
    logic [3:0] offset_before;
    offset_before = base.offset;
    for (int i = 0; i < 4; i++) begin
      offset_sum      = {1'b0, offset_before} + {1'b0, delta[i][3:0]};
      offset_after[i] = offset_sum[3:0];
      block_carry[i]  = delta[i][DELTA_BITS-1] ? (delta[i][3:0] != 4'd0) : offset_sum[4];
      offset_before   = offset_sum[3:0];
    end
  end

  assign high_sum[0]  = 14'($signed(delta[0][DELTA_BITS-1:4]));
  assign high_sum[1]  = high_sum[0] + 14'($signed(delta[1][DELTA_BITS-1:4]));
  assign high_sum[2]  = high_sum[1] + 14'($signed(delta[2][DELTA_BITS-1:4]));
  assign high_sum[3]  = high_sum[2] + 14'($signed(delta[3][DELTA_BITS-1:4]));
  assign carry_sum[0] = {2'd0, block_carry[0]};
  assign carry_sum[1] = carry_sum[0] + {2'd0, block_carry[1]};
  assign carry_sum[2] = carry_sum[1] + {2'd0, block_carry[2]};
  assign carry_sum[3] = carry_sum[2] + {2'd0, block_carry[3]};

  for (genvar i = 0; i < 4; i++) begin : g_moved
    assign partial_block[i] = base.block + BLOCK_BITS'($signed(high_sum[i]));
    assign moved[i].block   = partial_block[i] + {29'd0, carry_sum[i]};
    assign moved[i].offset  = offset_after[i];
  end

  // the running position after the record's last delta
  assign current_after = chunk_final ? moved[delta_last[1:0]] : moved[3];

  // ---------------------------------------------------------------------------
  // Next triangle
  // ---------------------------------------------------------------------------

  logic [15:0] count_mask;
  logic [15:0] mask_left;
  logic [15:0] mask_later;
  logic [3:0]  next_triangle;
  logic        triangle_left;
  logic [3:0]  first_index;

  // mask bits past the strip's count are ignored
  assign count_mask = 16'hFFFF >> (4'd15 - record.count);
  assign mask_left  = record.aux & count_mask & ~taken_q;
  assign mask_later = mask_left & (mask_left - 16'd1);

  always_comb begin
    next_triangle = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (mask_left[k]) begin
        next_triangle = 4'(k);
      end
    end
  end

  assign triangle_left = mask_left != 16'd0;
  assign first_index   = is_list ? 4'd3 * {2'd0, triangle_q} : next_triangle;

  // ---------------------------------------------------------------------------
  // Triangle assembly
  // ---------------------------------------------------------------------------

  // A corner whose position lies in this cycle's chunk comes straight from the
  // adders, an older one from the position buffer.
  logic [2:0][4:0]      corner_index;
  position_t [2:0]      buffered;
  position_t [2:0]      corner;
  logic                 corners_ready;
  logic                 odd;
  logic                 reuse;
  logic [3:0]           list_step;
  logic [PRIM_BITS-1:0] prim_id;
  item_t                triangle_item;
  item_t                end_item;
  item_t                next_item;

  for (genvar n = 0; n < 3; n++) begin : g_corner
    assign corner_index[n] = {1'b0, first_index} + 5'(n);

    always_comb begin
      buffered[n] = position_q[n];
      for (int k = 1; k < 16; k++) begin
        if (first_index == 4'(k)) begin
          buffered[n] = position_q[n + k];
        end
      end
    end

    assign corner[n] = (corner_index[n][4:2] == chunk_q) ? moved[corner_index[n][1:0]] : buffered[n];
  end

  assign corners_ready = corner_index[2][4:2] <= chunk_q;

  assign odd       = is_strip && next_triangle[0];
  assign reuse     = is_strip && next_triangle != 4'd0 && record.aux[next_triangle - 4'd1];
  assign list_step = record.aux[{triangle_q, 2'b00} +: 4];
  assign prim_id   = is_strip ? base_prim + {20'd0, next_triangle} : base_prim + {20'd0, list_step};

  always_comb begin
    triangle_item                  = '0;
    triangle_item.vertex[0].block  = corner[0].block;
    triangle_item.vertex[0].offset = corner[0].offset;
    triangle_item.vertex[0].reuse  = reuse;
    triangle_item.vertex[1].block  = odd ? corner[2].block : corner[1].block;
    triangle_item.vertex[1].offset = odd ? corner[2].offset : corner[1].offset;
    triangle_item.vertex[1].reuse  = reuse && !odd;
    triangle_item.vertex[2].block  = odd ? corner[1].block : corner[2].block;
    triangle_item.vertex[2].offset = odd ? corner[1].offset : corner[2].offset;
    triangle_item.vertex[2].reuse  = reuse && odd;
    triangle_item.prim_id          = prim_id;
  end

  always_comb begin
    end_item              = '0;
    end_item.tile_end     = 1'b1;
    end_item.tile_id      = record.value[15:0];
    end_item.empty        = tile_start || !emitted_q;
    end_item.stream_error = record.stream_error;
  end

  assign next_item = is_end ? end_item : triangle_item;

  // ---------------------------------------------------------------------------
  // Progress
  // ---------------------------------------------------------------------------

  logic                 item_free;
  logic                 emit;
  logic                 sends;
  logic                 done;
  logic                 state_clk;
  logic                 item_clk;
  logic [PRIM_BITS-1:0] prim_next;

  assign item_free = !item_valid_q || item_ready;

  always_comb begin
    emit = 1'b0;
    done = 1'b0;
    if (is_list) begin
      emit = corners_ready && item_free;
      done = emit && triangle_q == record.count[1:0];
    end else if (is_strip) begin
      emit = triangle_left && corners_ready && item_free;
      done = chunk_final && (emit ? mask_later == 16'd0 : !triangle_left);
    end else if (is_end) begin
      done = item_free;
    end
  end

  assign sends        = emit || (is_end && item_free);
  assign record_ready = record_valid && done;

  always_comb begin
    prim_next = base_prim;
    if (is_list && emit) begin
      prim_next = base_prim + {20'd0, list_step} + 24'd1;
    end else if (is_strip && done) begin
      prim_next = base_prim + {19'd0, record.count} + 24'd1;
    end
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    current_q <= accumulate ? current_after : base;
    prim_q    <= prim_next;
    emitted_q <= (emitted_q && !tile_start) || emit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q  <= 1'b0;
      chunk_q    <= 3'd0;
      triangle_q <= 2'd0;
      taken_q    <= 16'd0;
    end else if (record_valid) begin
      started_q  <= !done;
      chunk_q    <= done ? 3'd0 : chunk_q + {2'd0, accumulate};
      triangle_q <= done ? 2'd0 : triangle_q + {1'b0, emit && is_list};
      taken_q    <= done ? 16'd0 : taken_q | ((emit && is_strip) ? 16'd1 << next_triangle : 16'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Position buffer, one clock gate a chunk
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    logic chunk_clk;

    clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (record_valid && accumulate && chunk_q == 3'(c)),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );

    for (genvar i = 0; i < 4; i++) begin : g_entry
      if (4 * c + i < RECORD_DELTAS) begin : g_used
        position_t entry_q;

        always_ff @(posedge chunk_clk) begin
          entry_q <= moved[i];
        end

        assign position_q[4 * c + i] = entry_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Item register
  // ---------------------------------------------------------------------------

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (record_valid && sends),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_q <= next_item;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid_q <= 1'b0;
    end else if (item_free) begin
      item_valid_q <= record_valid && sends;
    end
  end

  assign item_valid     = item_valid_q;
  assign item           = item_q;
  assign rebuilder_idle = !item_valid_q;

endmodule
