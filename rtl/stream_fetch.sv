// ----------------------------------------------------------------------------
// stream_fetch.sv : tile commands, list reads and the stream ring
// ----------------------------------------------------------------------------

module stream_fetch
  import gardiner_pa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // tile command port
  input  logic         tile_cmd_valid,
  output logic         tile_cmd_ready,
  input  logic [63:0]  tile_cmd_data,

  // register file
  input  logic [39:8]  vertex_base,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_attr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         invalidate_req,
  output logic         tile_accepted,

  // list reads
  output logic         stream_ar_valid,
  input  logic         stream_ar_ready,
  output logic [39:0]  stream_ar_addr,
  output logic [7:0]   stream_ar_len,
  output logic [3:0]   ar_cache,
  output logic [2:0]   ar_prot,
  output logic [3:0]   ar_qos,
  input  logic         stream_r_valid,
  input  logic [127:0] stream_r_data,
  input  logic [1:0]   stream_r_resp,

  // started tiles, oldest first
  output logic         tile_valid,
  output logic [15:0]  tile_id,
  output logic [35:0]  tile_base,
  output logic [11:0]  tile_length,
  output logic [31:0]  tile_vertex_block,
  input  logic         tile_pop,

  // ring read port
  input  logic         ring_read_enable,
  input  logic [6:0]   ring_read_slot,
  output logic [127:0] ring_read_data,
  output logic [1:0]   ring_read_resp,
  output logic [7:0]   arrived_count,
  input  logic [7:0]   released_count,

  output logic         fetch_idle
);

  typedef struct packed {
    logic [15:0] tile_id;
    logic [11:0] length;
    logic [35:0] base;
    logic [31:0] vertex_block;
    logic [10:0] attr;
  } command_t;

  // ---------------------------------------------------------------------------
  // Command input registers
  // ---------------------------------------------------------------------------

  logic        cmd_valid_in_q;
  logic [63:0] cmd_data_in_q;
  logic [31:0] vertex_block_in_q;
  logic [10:0] attr_in_q;
  logic        cmd_ready_q;
  logic        cmd_ready_seen_q;
  logic        cmd_taken;
  command_t    cmd_in;

  // Port inputs go straight into flops, so the handshake is qualified one
  // cycle later by the registered ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_seen_q <= 1'b0;
    end else begin
      cmd_ready_seen_q <= cmd_ready_q;
    end
  end

  // attributes sampled at the same edge as the command
  always_ff @(posedge clk) begin
    cmd_valid_in_q    <= tile_cmd_valid;
    cmd_data_in_q     <= tile_cmd_data;
    vertex_block_in_q <= vertex_base[39:8];
    attr_in_q         <= {axi_attr[11:8], axi_attr[6:0]};
  end

  assign cmd_taken     = cmd_valid_in_q && cmd_ready_seen_q;
  assign tile_accepted = cmd_taken;

  assign cmd_in.tile_id      = cmd_data_in_q[63:48];
  assign cmd_in.length       = cmd_data_in_q[47:36];
  assign cmd_in.base         = cmd_data_in_q[35:0];
  assign cmd_in.vertex_block = vertex_block_in_q;
  assign cmd_in.attr         = attr_in_q;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  command_t    entry_q [2];
  logic [1:0]  entry_count_q;
  logic [1:0]  started_count_q;
  logic [1:0]  entry_count_next;
  logic [1:0]  started_count_next;
  logic [1:0]  write_index;
  logic        ready_next;
  logic        tile_start;
  logic        start_second;

  assign write_index = entry_count_q - {1'b0, tile_pop};

  always_ff @(posedge clk) begin
    if ((cmd_taken && write_index == 2'd0) || tile_pop) begin
      entry_q[0] <= (cmd_taken && write_index == 2'd0) ? cmd_in : entry_q[1];
    end
    if (cmd_taken && write_index == 2'd1) begin
      entry_q[1] <= cmd_in;
    end
  end

  assign entry_count_next   = entry_count_q + {1'b0, cmd_taken} - {1'b0, tile_pop};
  assign started_count_next = started_count_q + {1'b0, tile_start} - {1'b0, tile_pop};

  // tile_cmd_ready is a flop, so it must leave room for a command taken in
  // the cycle it was computed for
  assign ready_next = ({1'b0, entry_count_next} + {2'b00, cmd_ready_q}) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count_q   <= 2'd0;
      started_count_q <= 2'd0;
      cmd_ready_q     <= 1'b0;
    end else begin
      entry_count_q   <= entry_count_next;
      started_count_q <= started_count_next;
      cmd_ready_q     <= ready_next;
    end
  end

  assign tile_cmd_ready = cmd_ready_q;

  assign tile_valid        = started_count_q != 2'd0;
  assign tile_id           = entry_q[0].tile_id;
  assign tile_base         = entry_q[0].base;
  assign tile_length       = entry_q[0].length;
  assign tile_vertex_block = entry_q[0].vertex_block;
  assign fetch_idle        = started_count_q == 2'd0;

  // ---------------------------------------------------------------------------
  // List reads
  // ---------------------------------------------------------------------------

  logic [35:0] read_addr_q;
  logic [11:0] read_left_q;
  logic [10:0] attr_q;
  logic [7:0]  issued_count_q;
  logic [7:0]  outstanding;
  logic [8:0]  to_boundary;
  logic [4:0]  burst;
  logic        burst_fits;
  logic        read_taken;

  assign start_second = started_count_q[0];
  assign tile_start  = (read_left_q == 12'd0) && (started_count_q < entry_count_q) && !invalidate_req;

  // burst: at most 16 beats, within the list, never across 4 KB
  assign to_boundary = 9'd256 - {1'b0, read_addr_q[7:0]};

  always_comb begin
    burst = 5'd16;
    if (read_left_q < 12'd16) begin
      burst = read_left_q[4:0];
    end
    if (to_boundary < {4'd0, burst}) begin
      burst = to_boundary[4:0];
    end
  end

  // ring room for the whole burst
  assign outstanding = issued_count_q - released_count;
  assign burst_fits  = ({1'b0, outstanding} + {4'd0, burst}) <= 9'(RING_BEATS);

  assign stream_ar_valid = (read_left_q != 12'd0) && burst_fits;
  assign stream_ar_addr  = {read_addr_q, 4'b0000};
  assign stream_ar_len   = {3'd0, burst - 5'd1};
  assign read_taken      = stream_ar_valid && stream_ar_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_left_q    <= 12'd0;
      issued_count_q <= 8'd0;
    end else if (tile_start) begin
      read_left_q    <= start_second ? entry_q[1].length : entry_q[0].length;
    end else if (read_taken) begin
      read_left_q    <= read_left_q - {7'd0, burst};
      issued_count_q <= issued_count_q + {3'd0, burst};
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      read_addr_q <= start_second ? entry_q[1].base : entry_q[0].base;
    end else if (read_taken) begin
      read_addr_q <= read_addr_q + {31'd0, burst};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attr_q <= 11'd0;
    end else if (tile_start) begin
      attr_q <= start_second ? entry_q[1].attr : entry_q[0].attr;
    end
  end

  assign ar_qos   = attr_q[10:7];
  assign ar_prot  = attr_q[6:4];
  assign ar_cache = attr_q[3:0];

  // ---------------------------------------------------------------------------
  // Ring and beat error marks
  // ---------------------------------------------------------------------------

  logic [7:0] arrived_count_q;
  logic [1:0] beat_resp_q [RING_BEATS];
  logic [1:0] read_resp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_count_q <= 8'd0;
    end else if (stream_r_valid) begin
      arrived_count_q <= arrived_count_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_r_valid) begin
      beat_resp_q[arrived_count_q[6:0]] <= stream_r_resp;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read_enable) begin
      read_resp_q <= beat_resp_q[ring_read_slot];
    end
  end

  assign arrived_count  = arrived_count_q;
  assign ring_read_resp = read_resp_q;

  sram_tp_128x64 u_ring_low (
    .clk          (clk),
    .write_enable (stream_r_valid),
    .write_addr   (arrived_count_q[6:0]),
    .write_data   (stream_r_data[63:0]),
    .read_enable  (ring_read_enable),
    .read_addr    (ring_read_slot),
    .read_data    (ring_read_data[63:0])
  );

  sram_tp_128x64 u_ring_high (
    .clk          (clk),
    .write_enable (stream_r_valid),
    .write_addr   (arrived_count_q[6:0]),
    .write_data   (stream_r_data[127:64]),
    .read_enable  (ring_read_enable),
    .read_addr    (ring_read_slot),
    .read_data    (ring_read_data[127:64])
  );

endmodule
