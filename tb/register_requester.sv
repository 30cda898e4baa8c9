// ----------------------------------------------------------------------------
// register_requester.sv : 4-phase register port requester
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module register_requester
  import gardiner_pa_tb_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT_CYCLES = 2000;

  int     tickets      = 0;
  int     serving      = 0;
  bit     request_q    = 1'b0;
  int     phase        = PHASE_IDLE;
  int     setup_cycles = 0;
  int     hold_cycles  = 0;
  realtime ack_time    = 0;
  int     accesses     = 0;

  // the requester belongs to the clk_reg domain and drops its request as
  // soon as rst_reg_n is asserted
  assign reg_req = request_q && rst_reg_n;

  initial begin
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // ---------------------------------------------------------------- ownership
  // Owners are served in the order they asked, so a process that loops on
  // accesses cannot starve the others.
  task automatic acquire();
    int ticket = tickets;
    tickets++;
    while (serving != ticket)
      @(posedge clk_reg);
  endtask

  task automatic release_port();
    serving++;
  endtask

  // ---------------------------------------------------------------- one access
  // Returns cut = 1 when rst_reg_n ended the access. The caller must hold
  // the port.
  task automatic transfer(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit cut);
    int waited = 0;

    rdata = '0;
    cut   = 1'b0;
    while (!rst_reg_n)
      @(posedge clk_reg);

    // address and data, then request
    @(posedge clk_reg);
    if (!rst_reg_n) begin
      cut = 1'b1;
      return;
    end
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= write ? wdata : 32'h0;
    phase      = PHASE_SETUP;
    for (int i = 0; i < setup_cycles; i++) begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        phase = PHASE_IDLE;
        cut   = 1'b1;
        return;
      end
    end
    request_q <= 1'b1;
    phase      = PHASE_REQUEST;

    // acknowledge
    do begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        request_q <= 1'b0;
        phase      = PHASE_IDLE;
        cut        = 1'b1;
        return;
      end
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("register access to %02h got no acknowledge in %0d clk_reg cycles",
                       address, TIMEOUT_CYCLES));
        request_q <= 1'b0;
        phase      = PHASE_IDLE;
        return;
      end
    end while (!reg_ack);
    rdata    = reg_rdata;
    ack_time = $realtime;
    phase    = PHASE_ACKED;
    for (int i = 0; i < hold_cycles; i++) begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        request_q <= 1'b0;
        phase      = PHASE_IDLE;
        cut        = 1'b1;
        return;
      end
    end
    request_q <= 1'b0;
    phase      = PHASE_RELEASE;

    // acknowledge released
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        phase = PHASE_IDLE;
        cut   = 1'b1;
        return;
      end
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("register access to %02h: acknowledge still high after %0d clk_reg cycles",
                       address, TIMEOUT_CYCLES));
        phase = PHASE_IDLE;
        return;
      end
    end while (reg_ack);
    phase = PHASE_IDLE;
    accesses++;
  endtask

  // ---------------------------------------------------------------- convenience
  task automatic write(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit        cut;
    acquire();
    transfer(1'b1, address, data, rdata, cut);
    release_port();
    if (cut)
      fail($sformatf("write of %08h to %02h was cut by a register-port reset", data, address));
    if (address == REG_AXI_ATTR)
      attr_mirror = data[11:0] & AXI_ATTR_MASK[11:0];
  endtask

  task automatic read(input bit [7:0] address, output bit [31:0] data);
    bit cut;
    acquire();
    transfer(1'b0, address, 32'h0, data, cut);
    release_port();
    if (cut)
      fail($sformatf("read of %02h was cut by a register-port reset", address));
  endtask

  task automatic expect_read(input bit [7:0] address, input bit [31:0] value, input string what);
    bit [31:0] data;
    read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
  endtask

endmodule
