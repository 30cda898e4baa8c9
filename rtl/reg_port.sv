// ----------------------------------------------------------------------------
// reg_port.sv : register port handshake, clk_reg side
// ----------------------------------------------------------------------------

module reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // to and from the core side
  output logic        port_request,
  output logic        port_write,
  output logic [7:0]  port_addr,
  output logic [31:0] port_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic        req_in_q;
  logic        write_in_q;
  logic [7:0]  addr_in_q;
  logic [31:0] wdata_in_q;
  logic        ack_seen;
  logic        request_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        request_start;
  logic        request_done;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // address and data are held stable by the requester until it sees reg_ack
  always_ff @(posedge clk_reg) begin
    req_in_q   <= reg_req;
    write_in_q <= reg_write;
    addr_in_q  <= reg_addr;
    wdata_in_q <= reg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Handshake with the core side
  // ---------------------------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk (clk_reg),
    .d   (core_ack),
    .q   (ack_seen)
  );

  assign request_start = req_in_q && !ack_q && !request_q && !ack_seen;
  assign request_done  = request_q && ack_seen;

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      request_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      if (request_start) begin
        request_q <= 1'b1;
      end else if (request_done) begin
        request_q <= 1'b0;
      end
      if (request_done) begin
        ack_q <= 1'b1;
      end else if (!req_in_q) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (request_done) begin
      rdata_q <= core_rdata;
    end
  end

  assign port_request = request_q;
  assign port_write   = write_in_q;
  assign port_addr    = addr_in_q;
  assign port_wdata   = wdata_in_q;
  assign reg_ack      = ack_q;
  assign reg_rdata    = rdata_q;

endmodule
