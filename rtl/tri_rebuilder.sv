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

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // progress within a record returns to zero when the record is done
  logic                 started_q;
  logic [4:0]           consumed_q;
  logic [1:0]           triangle_q;
  logic [15:0]          taken_q;
  logic                 emitted_q;
  position_t            current_q;
  position_t            previous_q;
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
  logic [15:0]          count_mask;
  logic [15:0]          mask_left;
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

  // mask bits past the strip's count are ignored
  assign count_mask = 16'hFFFF >> (4'd15 - record.count);
  assign mask_left  = record.aux & count_mask & ~taken_q;

  assign is_list  = record.kind == KIND_LIST;
  assign is_strip = record.kind == KIND_STRIP;
  assign is_end   = record.kind == KIND_END;

  // ---------------------------------------------------------------------------
  // Strip: jump to the next triangle in the mask
  // ---------------------------------------------------------------------------

  logic [3:0] next_triangle;
  logic       triangle_left;
  logic [4:0] strip_deltas;
  logic [4:0] need;
  logic [2:0] take;
  logic       emit;
  logic       done;

  always_comb begin
    next_triangle = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (mask_left[k]) begin
        next_triangle = 4'(k);
      end
    end
  end

  assign triangle_left = mask_left != 16'd0;
  assign strip_deltas  = {1'b0, record.count} + 5'd3;

  // a triangle needs its third vertex; with no triangle left the rest of the
  // deltas still move the position
  assign need = triangle_left ? {1'b0, next_triangle} + 5'd3 - consumed_q
                              : strip_deltas - consumed_q;

  always_comb begin
    take = 3'd0;
    emit = 1'b0;
    done = 1'b1;
    if (is_list) begin
      take = 3'd3;
      emit = 1'b1;
      done = triangle_q == record.count[1:0];
    end else if (is_strip) begin
      take = (need > 5'd4) ? 3'd4 : need[2:0];
      emit = triangle_left && need <= 5'd4;
      done = consumed_q + {2'd0, take} == strip_deltas;
    end
  end

  // ---------------------------------------------------------------------------
  // Up to four deltas a cycle, release-1.0 rule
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
  position_t [4:1]            moved;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      delta[i] = '0;
      if (int'(consumed_q) + i < RECORD_DELTAS) begin
        delta[i] = record.delta[int'(consumed_q) + i];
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

  for (genvar i = 1; i <= 4; i++) begin : g_moved
    assign partial_block[i-1] = base.block + BLOCK_BITS'($signed(high_sum[i-1]));
    assign moved[i].block     = partial_block[i-1] + {29'd0, carry_sum[i-1]};
    assign moved[i].offset    = offset_after[i-1];
  end

  // ---------------------------------------------------------------------------
  // Triangle assembly
  // ---------------------------------------------------------------------------

  position_t            corner [3];
  logic                 odd;
  logic                 reuse;
  logic [3:0]           list_step;
  logic [PRIM_BITS-1:0] prim_id;
  item_t                triangle_item;
  item_t                end_item;
  item_t                next_item;

  // the last three positions after this cycle's deltas
  always_comb begin
    case (take)
      3'd1:    corner = '{previous_q, current_q, moved[1]};
      3'd2:    corner = '{current_q, moved[1], moved[2]};
      3'd3:    corner = '{moved[1], moved[2], moved[3]};
      default: corner = '{moved[2], moved[3], moved[4]};
    endcase
  end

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

  logic       item_free;
  logic       sends;
  logic       advance;
  logic       state_clk;
  logic       item_clk;
  position_t  current_next;
  position_t  previous_next;
  logic [PRIM_BITS-1:0] prim_next;

  assign item_free    = !item_valid_q || item_ready;
  assign sends        = emit || is_end;
  assign advance      = record_valid && (item_free || !sends);
  assign record_ready = advance && done;

  always_comb begin
    current_next  = base;
    previous_next = previous_q;
    case (take)
      3'd1: begin
        current_next  = moved[1];
        previous_next = current_q;
      end
      3'd2: begin
        current_next  = moved[2];
        previous_next = moved[1];
      end
      3'd3: begin
        current_next  = moved[3];
        previous_next = moved[2];
      end
      3'd4: begin
        current_next  = moved[4];
        previous_next = moved[3];
      end
      default: begin
        current_next  = base;
      end
    endcase
  end

  always_comb begin
    prim_next = base_prim;
    if (is_list) begin
      prim_next = base_prim + {20'd0, list_step} + 24'd1;
    end else if (is_strip && done) begin
      prim_next = base_prim + {19'd0, record.count} + 24'd1;
    end
  end

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    current_q   <= current_next;
    previous_q  <= previous_next;
    prim_q      <= prim_next;
    emitted_q   <= (emitted_q && !tile_start) || emit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q  <= 1'b0;
      consumed_q <= 5'd0;
      triangle_q <= 2'd0;
      taken_q    <= 16'd0;
    end else if (advance) begin
      started_q  <= !done;
      consumed_q <= done ? 5'd0 : consumed_q + {2'd0, take};
      triangle_q <= done ? 2'd0 : triangle_q + 2'd1;
      taken_q    <= done ? 16'd0 : taken_q | (emit ? 16'd1 << next_triangle : 16'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Item register
  // ---------------------------------------------------------------------------

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (advance && sends),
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
      item_valid_q <= advance && sends;
    end
  end

  assign item_valid     = item_valid_q;
  assign item           = item_q;
  assign rebuilder_idle = !item_valid_q;

endmodule
