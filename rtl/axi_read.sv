// ----------------------------------------------------------------------------
// axi_read.sv : AXI read master, AR arbitration and R routing
// ----------------------------------------------------------------------------

module axi_read (
  input  logic         clk,
  input  logic         rst_n,

  // AXI read address channel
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

  // AXI read data channel
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // list reads
  input  logic         stream_ar_valid,
  output logic         stream_ar_ready,
  input  logic [39:0]  stream_ar_addr,
  input  logic [7:0]   stream_ar_len,
  output logic         stream_r_valid,
  output logic [127:0] stream_r_data,
  output logic [1:0]   stream_r_resp,

  // block fills
  input  logic         fill_ar_valid,
  output logic         fill_ar_ready,
  input  logic [39:0]  fill_ar_addr,
  output logic         fill_r_valid,
  output logic [127:0] fill_r_data,
  output logic [1:0]   fill_r_resp,
  output logic         fill_r_last,
  output logic         fill_issued,

  // attributes of the current tile
  input  logic [3:0]   ar_cache,
  input  logic [2:0]   ar_prot,
  input  logic [3:0]   ar_qos
);

  // ---------------------------------------------------------------------------
  // AR arbitration
  // ---------------------------------------------------------------------------

  logic        arvalid_q;
  logic        arvalid_seen_q;
  logic        arid_fill_q;
  logic [39:0] araddr_q;
  logic [7:0]  arlen_q;
  logic [3:0]  arcache_q;
  logic [2:0]  arprot_q;
  logic [3:0]  arqos_q;
  logic        fill_last_q;
  logic        grant_fill;
  logic        ar_load;

  // Round robin: the source that did not win last time goes first on a tie.
  assign grant_fill = fill_ar_valid && (!stream_ar_valid || !fill_last_q);

  // The AR register takes a new request only while it is empty, so a request
  // is never withdrawn or repeated; axi_arready only clears the valid flop.
  assign stream_ar_ready = !arvalid_q && !grant_fill;
  assign fill_ar_ready   = !arvalid_q && grant_fill;
  assign ar_load         = !arvalid_q && (stream_ar_valid || fill_ar_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (arvalid_q) begin
      arvalid_q <= !axi_arready;
    end else begin
      arvalid_q <= stream_ar_valid || fill_ar_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_last_q <= 1'b0;
    end else if (ar_load) begin
      fill_last_q <= grant_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      arid_fill_q <= grant_fill;
      araddr_q    <= grant_fill ? fill_ar_addr : stream_ar_addr;
      arlen_q     <= grant_fill ? 8'd15 : stream_ar_len;
      arcache_q   <= ar_cache;
      arprot_q    <= ar_prot;
      arqos_q     <= ar_qos;
    end
  end

  // The valid flop falls only on a handshake, so a fall marks a fill issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_seen_q <= 1'b0;
    end else begin
      arvalid_seen_q <= arvalid_q;
    end
  end

  assign fill_issued = arvalid_seen_q && !arvalid_q && arid_fill_q;

  assign axi_arvalid = arvalid_q;
  assign axi_arid    = {1'b0, arid_fill_q};
  assign axi_araddr  = araddr_q;
  assign axi_arlen   = arlen_q;
  assign axi_arsize  = 3'b100;
  assign axi_arburst = 2'b01;
  assign axi_arlock  = 1'b0;
  assign axi_arcache = arcache_q;
  assign axi_arprot  = arprot_q;
  assign axi_arqos   = arqos_q;

  // ---------------------------------------------------------------------------
  // R input registers and routing
  // ---------------------------------------------------------------------------

  logic         rready_q;
  logic         rready_seen_q;
  logic         rvalid_q;
  logic [1:0]   rid_q;
  logic [127:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;
  logic         beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q      <= 1'b0;
      rready_seen_q <= 1'b0;
    end else begin
      rready_q      <= 1'b1;
      rready_seen_q <= rready_q;
    end
  end

  always_ff @(posedge clk) begin
    rvalid_q <= axi_rvalid;
    rid_q    <= axi_rid;
    rdata_q  <= axi_rdata;
    rresp_q  <= axi_rresp;
    rlast_q  <= axi_rlast;
  end

  assign axi_rready = rready_q;

  // a beat counts only if rready was high when it was sampled
  assign beat_valid = rvalid_q && rready_seen_q;

  assign stream_r_valid = beat_valid && (rid_q == 2'd0);
  assign stream_r_data  = rdata_q;
  assign stream_r_resp  = rresp_q;

  assign fill_r_valid = beat_valid && (rid_q == 2'd1);
  assign fill_r_data  = rdata_q;
  assign fill_r_resp  = rresp_q;
  assign fill_r_last  = rlast_q;

endmodule
