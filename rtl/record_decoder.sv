// ----------------------------------------------------------------------------
// record_decoder.sv : list record step and field extraction
// ----------------------------------------------------------------------------

module record_decoder
  import gardiner_pa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // started tiles from stream_fetch
  input  logic         tile_valid,
  input  logic [15:0]  tile_id,
  input  logic [35:0]  tile_base,
  input  logic [11:0]  tile_length,
  input  logic [31:0]  tile_vertex_block,
  output logic         tile_pop,

  // ring
  output logic         ring_read_enable,
  output logic [6:0]   ring_read_slot,
  input  logic [127:0] ring_read_data,
  input  logic [1:0]   ring_read_resp,
  input  logic [7:0]   arrived_count,
  output logic [7:0]   released_count,

  // records to the rebuilder
  output logic         record_valid,
  input  logic         record_ready,
  output record_t      record,

  // error report
  output logic         stream_error_valid,
  output logic [2:0]   stream_error_kind,
  output logic [39:0]  stream_error_addr,

  output logic         decoder_idle
);

  localparam int RAW_BITS = 320;

  typedef enum logic [2:0] {
    STEP_WAIT,
    STEP_RECORD,
    STEP_END,
    STEP_STREAM_ERROR,
    STEP_MALFORMED,
    STEP_RAN_OUT
  } step_t;

  typedef struct packed {
    logic [RAW_BITS-1:0] bits;
    logic                first;
    logic                ends_tile;
    logic                stream_error;
    logic [15:0]         tile_id;
    logic [31:0]         vertex_block;
  } raw_record_t;

  // ---------------------------------------------------------------------------
  // Tile and position state
  // ---------------------------------------------------------------------------

  logic        running_q;
  logic        first_q;
  logic [11:0] beats_left_q;
  logic [7:0]  beat_q;
  logic [4:0]  nibble_q;
  logic [2:0]  avail_q;
  logic [2:0]  fetch_ahead_q;
  logic [7:0]  fetched_q;
  logic        landing_q;
  logic [1:0]  landing_slot_q;
  logic [15:0] tile_id_q;
  logic [35:0] tile_base_q;
  logic [11:0] tile_length_q;
  logic [31:0] vertex_block_q;

  // ---------------------------------------------------------------------------
  // Window: beat j of the ring lives in slot j mod 4
  // ---------------------------------------------------------------------------

  logic [127:0] window_q [4];
  logic [1:0]   window_resp_q [4];
  logic [3:0]   slot_clk;
  logic         ring_issue;

  assign ring_issue       = (fetch_ahead_q < 3'd4) && (fetched_q != arrived_count);
  assign ring_read_enable = ring_issue;
  assign ring_read_slot   = fetched_q[6:0];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (landing_q && landing_slot_q == slot),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [127:0] data_q;
    logic [1:0]   resp_q;

    always_ff @(posedge slot_clk[slot]) begin
      data_q <= ring_read_data;
      resp_q <= ring_read_resp;
    end

    assign window_q[slot]      = data_q;
    assign window_resp_q[slot] = resp_q;
  end

  // ---------------------------------------------------------------------------
  // Record step
  // ---------------------------------------------------------------------------

  logic [1023:0]       window_twice;
  logic [6:0]          position;
  logic [RAW_BITS-1:0] record_bits;
  logic [9:0]          header;
  logic [3:0]          header_kind;
  logic [1:0]          header_width;
  logic [3:0]          header_count;
  logic                malformed;
  logic [6:0]          length;
  logic [6:0]          end_nibble;
  logic [1:0]          advance;
  logic [2:0]          needed;
  logic [2:0]          header_needed;
  logic                header_landed;
  logic [3:0]          beat_beyond;
  logic [3:0]          beat_absent;
  logic [3:0]          beat_error;
  logic [3:0]          beat_problem;
  logic [2:0]          first_problem;
  logic                problem_decerr;
  step_t               outcome;
  logic                raw_full;
  logic                empty_list;
  logic                step_enable;
  logic                step;
  logic                record_step;
  logic                tile_done;

  assign window_twice = {window_q[3], window_q[2], window_q[1], window_q[0],
                         window_q[3], window_q[2], window_q[1], window_q[0]};
  assign position     = {beat_q[1:0], nibble_q};
  assign record_bits  = window_twice[{1'b0, position, 2'b00} +: RAW_BITS];
  assign header       = window_twice[{1'b0, position, 2'b00} +: 10];

  assign header_kind  = header[3:0];
  assign header_width = header[5:4];
  assign header_count = header[9:6];

  assign malformed = (header_kind > 4'd4)
                  || ((header_kind == KIND_LIST || header_kind == KIND_STRIP) && header_width == 2'd3)
                  || (header_kind == KIND_LIST && header_count[3:2] != 2'd0);

  // record length in nibbles from the header alone
  always_comb begin
    length = 7'd4;
    case (header_kind)
      KIND_LIST: begin
        case ({header_width, header_count[1:0]})
          4'b00_00: length = 7'd8;
          4'b00_01: length = 7'd12;
          4'b00_10: length = 7'd16;
          4'b00_11: length = 7'd20;
          4'b01_00: length = 7'd11;
          4'b01_01: length = 7'd18;
          4'b01_10: length = 7'd25;
          4'b01_11: length = 7'd32;
          4'b10_00: length = 7'd17;
          4'b10_01: length = 7'd30;
          4'b10_10: length = 7'd43;
          default:  length = 7'd56;
        endcase
      end
      KIND_STRIP: begin
        case (header_width)
          2'd0:    length = 7'd11 + {3'd0, header_count};
          2'd1:    length = 7'd14 + {2'd0, header_count, 1'b0};
          default: length = 7'd20 + {1'b0, header_count, 2'b00};
        endcase
      end
      KIND_BLOCK: length = 7'd11;
      KIND_PRIM:  length = 7'd10;
      default:    length = 7'd4;
    endcase
  end

  assign end_nibble    = {2'b00, nibble_q} + length;
  assign advance       = end_nibble[6:5];
  assign needed        = {1'b0, advance} + {2'b00, end_nibble[4:0] != 5'd0};
  assign header_needed = (nibble_q > 5'd28) ? 3'd2 : 3'd1;

  // beats b .. b+3: past the list, not yet in the window, or marked bad
  for (genvar i = 0; i < 4; i++) begin : g_beat
    assign beat_beyond[i]  = beats_left_q <= i;
    assign beat_absent[i]  = avail_q <= i;
    assign beat_error[i]   = window_resp_q[2'(beat_q[1:0] + i)][1];
    assign beat_problem[i] = beat_beyond[i] || beat_absent[i] || beat_error[i];
  end

  always_comb begin
    first_problem = 3'd4;
    for (int i = 3; i >= 0; i--) begin
      if (beat_problem[i]) begin
        first_problem = 3'(i);
      end
    end
  end

  assign problem_decerr = window_resp_q[beat_q[1:0] + first_problem[1:0]][0];
  assign empty_list     = first_q && beats_left_q == 12'd0;

  // A header that runs into a beat not yet landed is read from a stale window
  // slot, so the beat flags decide that case before any header field is used.
  assign header_landed = first_problem >= header_needed;

  always_comb begin
    if (empty_list) begin
      outcome = STEP_END;
    end else if (!header_landed || (!malformed && first_problem < needed)) begin
      if (beat_beyond[first_problem[1:0]]) begin
        outcome = STEP_RAN_OUT;
      end else if (beat_absent[first_problem[1:0]]) begin
        outcome = STEP_WAIT;
      end else begin
        outcome = STEP_STREAM_ERROR;
      end
    end else if (malformed) begin
      outcome = STEP_MALFORMED;
    end else if (header_kind == KIND_END) begin
      outcome = STEP_END;
    end else begin
      outcome = STEP_RECORD;
    end
  end

  // The position registers close the one-cycle loop, so the record case is
  // decided from the needed beat count alone against flags made early.
  assign step_enable = running_q && !raw_full;
  assign record_step = step_enable && !empty_list && header_landed && !malformed
                    && header_kind != KIND_END && first_problem >= needed;
  assign step        = step_enable && outcome != STEP_WAIT;
  assign tile_done   = step && outcome != STEP_RECORD;

  // ---------------------------------------------------------------------------
  // Position update, discard and tile start
  // ---------------------------------------------------------------------------

  logic [2:0]  discard;
  logic        discard_done;
  logic [2:0]  idle_advance;
  logic [7:0]  beat_base;
  logic [2:0]  avail_base;
  logic [2:0]  fetch_ahead_base;
  logic [11:0] beats_left_base;
  logic [7:0]  beat_after [4];
  logic [2:0]  avail_after [4];
  logic [2:0]  fetch_ahead_after [4];
  logic [11:0] beats_left_after [4];

  assign discard      = (beats_left_q < {9'd0, avail_q}) ? beats_left_q[2:0] : avail_q;
  assign discard_done = beats_left_q <= {9'd0, avail_q};
  assign tile_pop     = !running_q && discard_done && tile_valid;
  assign idle_advance = running_q ? 3'd0 : discard;

  // every next state for each beat advance, picked once the step is known
  assign beat_base        = beat_q + {5'd0, idle_advance};
  assign avail_base       = avail_q - idle_advance + {2'd0, landing_q};
  assign fetch_ahead_base = fetch_ahead_q - idle_advance + {2'd0, ring_issue};
  assign beats_left_base  = beats_left_q - {9'd0, idle_advance};

  for (genvar a = 0; a < 4; a++) begin : g_after
    assign beat_after[a]        = beat_base + 8'(a);
    assign avail_after[a]       = avail_base - 3'(a);
    assign fetch_ahead_after[a] = fetch_ahead_base - 3'(a);
    assign beats_left_after[a]  = beats_left_base - 12'(a);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      first_q       <= 1'b0;
      beats_left_q  <= 12'd0;
      beat_q        <= 8'd0;
      nibble_q      <= 5'd0;
      avail_q       <= 3'd0;
      fetch_ahead_q <= 3'd0;
      fetched_q     <= 8'd0;
      landing_q     <= 1'b0;
    end else begin
      beat_q        <= record_step ? beat_after[advance] : beat_base;
      avail_q       <= record_step ? avail_after[advance] : avail_base;
      fetch_ahead_q <= record_step ? fetch_ahead_after[advance] : fetch_ahead_base;
      fetched_q     <= fetched_q + {7'd0, ring_issue};
      landing_q     <= ring_issue;
      if (tile_pop) begin
        running_q    <= 1'b1;
        first_q      <= 1'b1;
        beats_left_q <= tile_length;
        nibble_q     <= 5'd0;
      end else if (!running_q) begin
        beats_left_q <= beats_left_base;
      end else if (step) begin
        running_q    <= !tile_done;
        first_q      <= 1'b0;
        beats_left_q <= record_step ? beats_left_after[advance] : beats_left_q;
        nibble_q     <= record_step ? end_nibble[4:0] : nibble_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    landing_slot_q <= fetched_q[1:0];
  end

  always_ff @(posedge clk) begin
    if (tile_pop) begin
      tile_id_q      <= tile_id;
      tile_base_q    <= tile_base;
      tile_length_q  <= tile_length;
      vertex_block_q <= tile_vertex_block;
    end
  end

  assign released_count = beat_q;

  // ---------------------------------------------------------------------------
  // Stepped records, two entries
  // ---------------------------------------------------------------------------

  raw_record_t raw_q [2];
  logic [1:0]  raw_clk;
  logic [1:0]  raw_count_q;
  logic        raw_write_q;
  logic        raw_read_q;
  logic        raw_pop;
  raw_record_t raw_head;

  assign raw_full = raw_count_q == 2'd2;

  // The free entry samples every cycle; it becomes valid only with a step,
  // which keeps the step out of the clock gate enable.
  for (genvar entry = 0; entry < 2; entry++) begin : g_raw
    clock_gate u_gate (
      .clk         (clk),
      .enable      (!raw_full && raw_write_q == entry),
      .test_enable (scan_en),
      .gated_clk   (raw_clk[entry])
    );

    raw_record_t stored_q;

    always_ff @(posedge raw_clk[entry]) begin
      stored_q.bits         <= record_bits;
      stored_q.first        <= first_q;
      stored_q.ends_tile    <= outcome != STEP_RECORD;
      stored_q.stream_error <= outcome == STEP_STREAM_ERROR || outcome == STEP_MALFORMED || outcome == STEP_RAN_OUT;
      stored_q.tile_id      <= tile_id_q;
      stored_q.vertex_block <= vertex_block_q;
    end

    assign raw_q[entry] = stored_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_count_q <= 2'd0;
      raw_write_q <= 1'b0;
      raw_read_q  <= 1'b0;
    end else begin
      raw_count_q <= raw_count_q + {1'b0, step} - {1'b0, raw_pop};
      raw_write_q <= raw_write_q ^ step;
      raw_read_q  <= raw_read_q ^ raw_pop;
    end
  end

  assign raw_head = raw_q[raw_read_q];

  // ---------------------------------------------------------------------------
  // Field extraction
  // ---------------------------------------------------------------------------

  logic                                     out_valid_q;
  record_t                                  out_q;
  record_t                                  extracted;
  logic                                     out_clk;
  logic [3:0]                               raw_kind;
  logic [1:0]                               raw_width;
  logic [1:0]                               width_select;
  logic                                     raw_strip;
  logic                                     fold;
  logic                                     out_load;
  logic                                     preset_first_q;
  logic                                     preset_position_q;
  logic [BLOCK_BITS-1:0]                    preset_block_q;
  logic [3:0]                               preset_offset_q;
  logic                                     preset_prim_q;
  logic [PRIM_BITS-1:0]                     preset_value_q;
  logic [11:0][DELTA_BITS-1:0]              list_delta [3];
  logic [3:0][3:0]                          list_step [3];
  logic [RECORD_DELTAS-1:0][DELTA_BITS-1:0] strip_delta [3];

  assign raw_kind  = raw_head.bits[3:0];
  assign raw_width = raw_head.bits[5:4];
  assign raw_strip = raw_kind == KIND_STRIP;

  // BLOCK and PRIM only set state, so they are folded into the next record
  // while the rebuilder still works on the one before
  assign fold     = !raw_head.ends_tile && (raw_kind == KIND_BLOCK || raw_kind == KIND_PRIM);
  assign raw_pop  = raw_count_q != 2'd0 && (fold || !out_valid_q || record_ready);
  assign out_load = raw_pop && !fold;

  // width code 3 never reaches this stage as a record
  assign width_select = raw_width[1] ? 2'd2 : raw_width;

  // deltas of each index width at their fixed nibble offsets
  for (genvar width = 0; width < 3; width++) begin : g_width
    localparam int DIGITS = 1 << width;
    localparam int BITS   = 4 * DIGITS;

    for (genvar t = 0; t < 4; t++) begin : g_triangle
      localparam int STEP_AT = 4 * (4 + t * (1 + 3 * DIGITS));
      assign list_step[width][t] = raw_head.bits[STEP_AT +: 4];
      for (genvar v = 0; v < 3; v++) begin : g_vertex
        localparam int DELTA_AT = STEP_AT + 4 + v * BITS;
        assign list_delta[width][3 * t + v] = DELTA_BITS'($signed(raw_head.bits[DELTA_AT +: BITS]));
      end
    end

    for (genvar j = 0; j < RECORD_DELTAS; j++) begin : g_strip
      localparam int DELTA_AT = 32 + j * BITS;
      assign strip_delta[width][j] = DELTA_BITS'($signed(raw_head.bits[DELTA_AT +: BITS]));
    end
  end

  always_comb begin
    extracted.first        = raw_head.first || preset_first_q;
    extracted.kind         = raw_head.ends_tile ? KIND_END : record_kind_t'(raw_kind);
    extracted.stream_error = raw_head.stream_error;
    extracted.set_position = preset_position_q;
    extracted.set_prim     = preset_prim_q;
    extracted.count        = raw_head.bits[9:6];
    extracted.aux          = raw_strip ? raw_head.bits[31:16] : list_step[width_select];
    for (int j = 0; j < RECORD_DELTAS; j++) begin
      extracted.delta[j] = strip_delta[width_select][j];
      if (!raw_strip && j < 12) begin
        extracted.delta[j] = list_delta[width_select][j];
      end
    end
    extracted.block  = preset_position_q ? preset_block_q : raw_head.vertex_block;
    extracted.offset = preset_offset_q;
    extracted.value  = raw_head.ends_tile ? {8'd0, raw_head.tile_id} : preset_value_q;
  end

  // presets from folded records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preset_first_q    <= 1'b0;
      preset_position_q <= 1'b0;
      preset_prim_q     <= 1'b0;
    end else if (out_load) begin
      preset_first_q    <= 1'b0;
      preset_position_q <= 1'b0;
      preset_prim_q     <= 1'b0;
    end else if (raw_pop) begin
      preset_first_q    <= preset_first_q || raw_head.first;
      preset_position_q <= preset_position_q || raw_kind == KIND_BLOCK;
      preset_prim_q     <= preset_prim_q || raw_kind == KIND_PRIM;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_pop && fold && raw_kind == KIND_BLOCK) begin
      preset_block_q  <= raw_head.vertex_block + {8'd0, raw_head.bits[43:20]};
      preset_offset_q <= raw_head.bits[19:16];
    end
  end

  always_ff @(posedge clk) begin
    if (raw_pop && fold && raw_kind == KIND_PRIM) begin
      preset_value_q <= raw_head.bits[39:16];
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= extracted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
    end else if (record_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  assign record_valid = out_valid_q;
  assign record       = out_q;

  // ---------------------------------------------------------------------------
  // Error report: kind and beat at the step, address in the next cycle
  // ---------------------------------------------------------------------------

  logic        error_step;
  logic        error_pending_q;
  logic [2:0]  error_kind_q;
  logic        error_ran_out_q;
  logic [1:0]  error_beat_q;
  logic [11:0] error_index;
  logic        report_valid_q;
  logic [2:0]  report_kind_q;
  logic [35:0] report_beat_q;

  assign error_step = step && (outcome == STEP_STREAM_ERROR || outcome == STEP_MALFORMED || outcome == STEP_RAN_OUT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending_q <= 1'b0;
    end else begin
      error_pending_q <= error_step;
    end
  end

  always_ff @(posedge clk) begin
    if (error_step) begin
      error_ran_out_q <= outcome == STEP_RAN_OUT;
      error_beat_q    <= (outcome == STEP_STREAM_ERROR) ? first_problem[1:0] : 2'd0;
      case (outcome)
        STEP_STREAM_ERROR: error_kind_q <= problem_decerr ? 3'd2 : 3'd1;
        STEP_MALFORMED:    error_kind_q <= 3'd5;
        default:           error_kind_q <= 3'd6;
      endcase
    end
  end

  // the tile registers and beats_left_q still hold the failing tile here
  assign error_index = error_ran_out_q ? tile_length_q
                                       : tile_length_q - beats_left_q + {10'd0, error_beat_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid_q <= 1'b0;
    end else begin
      report_valid_q <= error_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (error_pending_q) begin
      report_kind_q <= error_kind_q;
      report_beat_q <= tile_base_q + {24'd0, error_index};
    end
  end

  assign stream_error_valid = report_valid_q;
  assign stream_error_kind  = report_kind_q;
  assign stream_error_addr  = {report_beat_q, 4'b0000};

  assign decoder_idle = !running_q && beats_left_q == 12'd0 && raw_count_q == 2'd0 && !out_valid_q;

endmodule
