// ----------------------------------------------------------------------------
// gardiner_pa.sv : primitive-list assembler top level
// ----------------------------------------------------------------------------

module gardiner_pa
  import gardiner_pa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // tile commands
  input  logic         tile_cmd_valid,
  output logic         tile_cmd_ready,
  input  logic [63:0]  tile_cmd_data,

  // triangle packets
  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [415:0] tri_data,

  // AXI read master
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [1:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic port_rst_n;
  logic port_core_rst_n;

  sync_2ff u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  sync_2ff u_rst_reg_sync (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (port_rst_n)
  );

  sync_2ff u_rst_reg_core_sync (
    .clk (clk),
    .d   (rst_reg_n),
    .q   (port_core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Nets between units
  // ---------------------------------------------------------------------------

  // stream
  logic                  stream_ar_valid;
  logic                  stream_ar_ready;
  logic [39:0]           stream_ar_addr;
  logic [7:0]            stream_ar_len;
  logic                  stream_r_valid;
  logic [127:0]          stream_r_data;
  logic [1:0]            stream_r_resp;
  logic [3:0]            ar_cache;
  logic [2:0]            ar_prot;
  logic [3:0]            ar_qos;

  // tiles and ring
  logic                  tile_valid;
  logic [15:0]           tile_id;
  logic [35:0]           tile_base;
  logic [11:0]           tile_length;
  logic [31:0]           tile_vertex_block;
  logic                  tile_pop;
  logic                  ring_read_enable;
  logic [6:0]            ring_read_slot;
  logic [127:0]          ring_read_data;
  logic [1:0]            ring_read_resp;
  logic [7:0]            arrived_count;
  logic [7:0]            released_count;

  // records and items
  logic                  record_valid;
  logic                  record_ready;
  record_t               record;
  logic                  item_valid;
  logic                  item_ready;
  item_t                 item;

  // idle and invalidation
  logic                  fetch_idle;
  logic                  decoder_idle;
  logic                  rebuilder_idle;
  logic                  front_idle;
  logic                  invalidate_req;
  logic                  invalidate_done;

  // fills
  logic                  fill_ar_valid;
  logic                  fill_ar_ready;
  logic [39:0]           fill_ar_addr;
  logic                  fill_r_valid;
  logic [127:0]          fill_r_data;
  logic [1:0]            fill_r_resp;
  logic                  fill_r_last;
  logic                  fill_issued;
  logic                  fill_request_valid;
  logic                  fill_request_ready;
  logic [5:0]            fill_request_slot;
  logic [BLOCK_BITS-1:0] fill_request_block;
  logic                  fill_done_valid;
  logic [5:0]            fill_done_slot;
  logic                  fill_done_error;
  logic                  fill_write_valid;
  logic [2:0]            fill_write_bank;
  logic [6:0]            fill_write_row;
  logic [127:0]          fill_write_data;

  // queue, banks and output
  logic                                   enqueue_valid;
  logic                                   enqueue_ready;
  queue_entry_t                           enqueue_entry;
  logic [SLOTS-1:0]                       slot_pending;
  logic [SLOTS-1:0]                       slot_error;
  logic [LANES-1:0]                       release_valid;
  logic [LANES-1:0][5:0]                  release_slot;
  logic [LANES-1:0]                       read_valid;
  logic [LANES-1:0][2:0]                  read_bank;
  logic [LANES-1:0][6:0]                  read_row;
  logic [LANES-1:0]                       select_valid;
  logic [LANES-1:0][2:0]                  select_bank;
  logic [LANES-1:0][1:0][VERTEX_BITS-1:0] channel_data;
  logic [LANES-1:0][VERTEX_BITS-1:0]      lane_data;
  logic                                   issue_valid;
  issue_t                                 issue;
  logic                                   credit_return;

  // registers
  logic                  port_request;
  logic                  port_write;
  logic [7:0]            port_addr;
  logic [31:0]           port_wdata;
  logic                  core_ack;
  logic [31:0]           core_rdata;
  logic [39:8]           vertex_base;
  logic [11:0]           axi_attr;
  logic                  tile_accepted;
  logic                  packet_triangle;
  logic                  packet_end;
  logic                  stream_error_valid;
  logic [2:0]            stream_error_kind;
  logic [39:0]           stream_error_addr;
  logic                  fill_error_valid;
  logic [2:0]            fill_error_kind;
  logic [39:0]           fill_error_addr;

  assign front_idle = fetch_idle && decoder_idle && rebuilder_idle;

  // ---------------------------------------------------------------------------
  // Front: fetch, decode, rebuild
  // ---------------------------------------------------------------------------

  stream_fetch u_fetch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .tile_cmd_valid    (tile_cmd_valid),
    .tile_cmd_ready    (tile_cmd_ready),
    .tile_cmd_data     (tile_cmd_data),
    .vertex_base       (vertex_base),
    .axi_attr          (axi_attr),
    .invalidate_req    (invalidate_req),
    .tile_accepted     (tile_accepted),
    .stream_ar_valid   (stream_ar_valid),
    .stream_ar_ready   (stream_ar_ready),
    .stream_ar_addr    (stream_ar_addr),
    .stream_ar_len     (stream_ar_len),
    .ar_cache          (ar_cache),
    .ar_prot           (ar_prot),
    .ar_qos            (ar_qos),
    .stream_r_valid    (stream_r_valid),
    .stream_r_data     (stream_r_data),
    .stream_r_resp     (stream_r_resp),
    .tile_valid        (tile_valid),
    .tile_id           (tile_id),
    .tile_base         (tile_base),
    .tile_length       (tile_length),
    .tile_vertex_block (tile_vertex_block),
    .tile_pop          (tile_pop),
    .ring_read_enable  (ring_read_enable),
    .ring_read_slot    (ring_read_slot),
    .ring_read_data    (ring_read_data),
    .ring_read_resp    (ring_read_resp),
    .arrived_count     (arrived_count),
    .released_count    (released_count),
    .fetch_idle        (fetch_idle)
  );

  axi_read u_axi (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arlock      (axi_arlock),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_arqos       (axi_arqos),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .stream_ar_valid (stream_ar_valid),
    .stream_ar_ready (stream_ar_ready),
    .stream_ar_addr  (stream_ar_addr),
    .stream_ar_len   (stream_ar_len),
    .stream_r_valid  (stream_r_valid),
    .stream_r_data   (stream_r_data),
    .stream_r_resp   (stream_r_resp),
    .fill_ar_valid   (fill_ar_valid),
    .fill_ar_ready   (fill_ar_ready),
    .fill_ar_addr    (fill_ar_addr),
    .fill_r_valid    (fill_r_valid),
    .fill_r_data     (fill_r_data),
    .fill_r_resp     (fill_r_resp),
    .fill_r_last     (fill_r_last),
    .fill_issued     (fill_issued),
    .ar_cache        (ar_cache),
    .ar_prot         (ar_prot),
    .ar_qos          (ar_qos)
  );

  record_decoder u_decoder (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .tile_valid         (tile_valid),
    .tile_id            (tile_id),
    .tile_base          (tile_base),
    .tile_length        (tile_length),
    .tile_vertex_block  (tile_vertex_block),
    .tile_pop           (tile_pop),
    .ring_read_enable   (ring_read_enable),
    .ring_read_slot     (ring_read_slot),
    .ring_read_data     (ring_read_data),
    .ring_read_resp     (ring_read_resp),
    .arrived_count      (arrived_count),
    .released_count     (released_count),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record             (record),
    .stream_error_valid (stream_error_valid),
    .stream_error_kind  (stream_error_kind),
    .stream_error_addr  (stream_error_addr),
    .decoder_idle       (decoder_idle)
  );

  tri_rebuilder u_rebuilder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record         (record),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item           (item),
    .rebuilder_idle (rebuilder_idle)
  );

  // ---------------------------------------------------------------------------
  // Back: lookup, fills, queue, banks, output
  // ---------------------------------------------------------------------------

  vertex_lookup u_lookup (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item               (item),
    .front_idle         (front_idle),
    .invalidate_req     (invalidate_req),
    .invalidate_done    (invalidate_done),
    .fill_request_valid (fill_request_valid),
    .fill_request_ready (fill_request_ready),
    .fill_request_slot  (fill_request_slot),
    .fill_request_block (fill_request_block),
    .fill_done_valid    (fill_done_valid),
    .fill_done_slot     (fill_done_slot),
    .fill_done_error    (fill_done_error),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .enqueue_valid      (enqueue_valid),
    .enqueue_ready      (enqueue_ready),
    .enqueue_entry      (enqueue_entry),
    .slot_pending       (slot_pending),
    .slot_error         (slot_error)
  );

  fill_engine u_fill (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .fill_request_valid (fill_request_valid),
    .fill_request_ready (fill_request_ready),
    .fill_request_slot  (fill_request_slot),
    .fill_request_block (fill_request_block),
    .fill_ar_valid      (fill_ar_valid),
    .fill_ar_ready      (fill_ar_ready),
    .fill_ar_addr       (fill_ar_addr),
    .fill_r_valid       (fill_r_valid),
    .fill_r_data        (fill_r_data),
    .fill_r_resp        (fill_r_resp),
    .fill_r_last        (fill_r_last),
    .fill_write_valid   (fill_write_valid),
    .fill_write_bank    (fill_write_bank),
    .fill_write_row     (fill_write_row),
    .fill_write_data    (fill_write_data),
    .fill_done_valid    (fill_done_valid),
    .fill_done_slot     (fill_done_slot),
    .fill_done_error    (fill_done_error),
    .fill_error_valid   (fill_error_valid),
    .fill_error_kind    (fill_error_kind),
    .fill_error_addr    (fill_error_addr)
  );

  pending_queue u_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enqueue_valid    (enqueue_valid),
    .enqueue_ready    (enqueue_ready),
    .enqueue_entry    (enqueue_entry),
    .slot_pending     (slot_pending),
    .slot_error       (slot_error),
    .fill_write_valid (fill_write_valid),
    .fill_write_bank  (fill_write_bank),
    .credit_return    (credit_return),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .select_valid     (select_valid),
    .select_bank      (select_bank),
    .issue_valid      (issue_valid),
    .issue            (issue),
    .release_valid    (release_valid),
    .release_slot     (release_slot)
  );

  vertex_banks u_banks (
    .clk              (clk),
    .fill_write_valid (fill_write_valid),
    .fill_write_bank  (fill_write_bank),
    .fill_write_row   (fill_write_row),
    .fill_write_data  (fill_write_data),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .select_valid     (select_valid),
    .select_bank      (select_bank),
    .channel_data     (channel_data)
  );

  read_crossbar u_crossbar (
    .clk          (clk),
    .scan_en      (scan_en),
    .select_valid (select_valid),
    .channel_data (channel_data),
    .lane_data    (lane_data)
  );

  tri_output u_output (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue           (issue),
    .lane_data       (lane_data),
    .credit_return   (credit_return),
    .tri_valid       (tri_valid),
    .tri_ready       (tri_ready),
    .tri_data        (tri_data),
    .packet_triangle (packet_triangle),
    .packet_end      (packet_end)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .rst_reg_n    (port_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .port_request (port_request),
    .port_write   (port_write),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  reg_file u_reg_file (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .rst_reg_n          (port_core_rst_n),
    .scan_en            (scan_en),
    .port_request       (port_request),
    .port_write         (port_write),
    .port_addr          (port_addr),
    .port_wdata         (port_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .vertex_base        (vertex_base),
    .axi_attr           (axi_attr),
    .invalidate_req     (invalidate_req),
    .invalidate_done    (invalidate_done),
    .tile_accepted      (tile_accepted),
    .packet_triangle    (packet_triangle),
    .packet_end         (packet_end),
    .fill_issued        (fill_issued),
    .stream_error_valid (stream_error_valid),
    .stream_error_kind  (stream_error_kind),
    .stream_error_addr  (stream_error_addr),
    .fill_error_valid   (fill_error_valid),
    .fill_error_kind    (fill_error_kind),
    .fill_error_addr    (fill_error_addr)
  );

endmodule
