// ----------------------------------------------------------------------------
// protocol_checks.sv : port protocol, reset and packet format checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module protocol_checks
  import gardiner_pa_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         tile_cmd_valid,
  input  logic         tile_cmd_ready,
  input  logic [63:0]  tile_cmd_data,
  input  logic         tri_valid,
  input  logic         tri_ready,
  input  logic [415:0] tri_data,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [1:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arlock,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic [3:0]   axi_arqos,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [1:0]   axi_rid,
  input  logic         axi_rlast,
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic         reg_write,
  input  logic [31:0]  reg_rdata
);

  // Reset synchronizers take up to three edges to act, so a port is held to
  // its reset value from the fourth edge of a reset on.
  localparam int RESET_SETTLE   = 4;
  localparam int READY_SETTLE   = 8;
  localparam int STREAM_BEATS   = 128;
  localparam int FILLS          = 8;
  localparam int ACK_CYCLES     = 8;

  typedef struct packed {
    bit [35:0] base;
    bit [11:0] length;
    bit [11:0] attr;
  } tile_record_t;

  typedef struct packed {
    bit [1:0]  id;
    bit [39:0] address;
    bit [7:0]  length;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit        lock;
    bit [3:0]  cache;
    bit [2:0]  prot;
    bit [3:0]  qos;
  } request_t;

  int            reset_low       = 0;
  int            reset_high      = 0;
  int            reg_reset_low   = 0;
  int            reg_reset_high  = 0;
  tile_record_t  stream_tiles[$];
  tile_record_t  open_tiles[$];
  int            stream_offset   = 0;
  int            stream_pending  = 0;
  int            fills_pending   = 0;
  bit            ready_seen      = 1'b0;
  int            ack_wait        = 0;
  bit            core_reset_near = 1'b0;
  bit            ar_pending      = 1'b0;
  request_t      ar_held;
  bit            tri_pending     = 1'b0;
  bit [415:0]    tri_held;
  bit            cmd_pending     = 1'b0;
  bit [63:0]     cmd_held;
  bit            req_previous    = 1'b0;
  bit            ack_previous    = 1'b0;
  bit [31:0]     rdata_previous  = '0;
  bit            served          = 1'b0;
  int            stream_requests = 0;
  int            fill_requests   = 0;

  function automatic request_t sample_ar();
    request_t request;
    request.id      = axi_arid;
    request.address = axi_araddr;
    request.length  = axi_arlen;
    request.size    = axi_arsize;
    request.burst   = axi_arburst;
    request.lock    = axi_arlock;
    request.cache   = axi_arcache;
    request.prot    = axi_arprot;
    request.qos     = axi_arqos;
    return request;
  endfunction

  function automatic bit [11:0] attr_of(request_t request);
    return {request.qos, 1'b0, request.prot, request.cache};
  endfunction

  // ---------------------------------------------------------------- read address format
  function automatic void check_request(request_t request);
    int last_byte = int'(request.address[11:0]) + (int'(request.length) + 1) * 16;
    string text = $sformatf("AR id %0d address %010h length %0d", request.id, request.address,
                            request.length);
    if (request.size != 3'b100)   fail($sformatf("%s: ARSIZE %0d, not 16 bytes", text, request.size));
    if (request.burst != 2'b01)   fail($sformatf("%s: ARBURST %0d, not INCR", text, request.burst));
    if (request.lock != 1'b0)     fail($sformatf("%s: ARLOCK set", text));
    if (request.length > 15)      fail($sformatf("%s: longer than 16 beats", text));
    if (request.address[3:0] != 0) fail($sformatf("%s: not 16-byte aligned", text));
    if (last_byte > 4096)         fail($sformatf("%s: crosses a 4 KB boundary", text));
    if (request.id > 1)           fail($sformatf("%s: ARID is neither 0 nor 1", text));
    if (request.id == 1 && (request.length != 15 || request.address[7:0] != 0))
      fail($sformatf("%s: a fill must read 16 beats of an aligned 256-byte block", text));
  endfunction

  // ---------------------------------------------------------------- list reads
  // Each list is read in address order, each beat at most once, and the
  // next list only after it. A list may be left unfinished once read from,
  // since reads may stop after the tile has ended.
  function automatic void stream_request(request_t request);
    tile_record_t tile;
    bit [39:0]    address;
    bit           known;

    stream_requests++;
    stream_request_cycle[request.address] = cycle;
    if (stream_tiles.size() == 0) begin
      fail($sformatf("stream read at %010h with no list left to read", request.address));
      return;
    end
    tile    = stream_tiles[0];
    address = {tile.base + 36'(stream_offset), 4'h0};
    if (request.address != address && stream_offset > 0 && stream_tiles.size() > 1
        && request.address == {stream_tiles[1].base, 4'h0}) begin
      void'(stream_tiles.pop_front());
      stream_offset = 0;
      tile    = stream_tiles[0];
      address = request.address;
    end
    if (request.address != address)
      fail($sformatf("stream read at %010h, expected %010h (beat %0d of the %0d-beat list at %010h)",
                     request.address, address, stream_offset, tile.length, {tile.base, 4'h0}));
    known = attr_of(request) == tile.attr;
    foreach (open_tiles[i])
      if (open_tiles[i].attr == attr_of(request))
        known = 1'b1;
    if (!known)
      fail($sformatf("stream read at %010h carries attributes %03h, its tile was accepted with %03h",
                     request.address, attr_of(request), tile.attr));
    stream_pending += int'(request.length) + 1;
    if (stream_pending > STREAM_BEATS)
      fail($sformatf("%0d list beats outstanding, more than %0d", stream_pending, STREAM_BEATS));
    stream_offset += int'(request.length) + 1;
    if (stream_offset > int'(tile.length))
      fail($sformatf("stream reads of the list at %010h total %0d beats, its length is %0d",
                     {tile.base, 4'h0}, stream_offset, tile.length));
    if (stream_offset >= int'(tile.length)) begin
      void'(stream_tiles.pop_front());
      stream_offset = 0;
    end
  endfunction

  function automatic void fill_request(request_t request);
    bit known = 1'b0;
    fill_requests++;
    fills_pending++;
    if (fills_pending > FILLS)
      fail($sformatf("%0d fills outstanding, more than %0d", fills_pending, FILLS));
    foreach (open_tiles[i])
      if (open_tiles[i].attr == attr_of(request))
        known = 1'b1;
    if (!known)
      fail($sformatf("fill of %010h carries attributes %03h, which no open tile was accepted with",
                     request.address, attr_of(request)));
  endfunction

  // ---------------------------------------------------------------- packet format
  function automatic void check_packet(bit [415:0] packet);
    if (packet[415:412] != 0)
      fail($sformatf("packet sets reserved flags: %s", describe(packet)));
    if (packet[FLAG_LAST]) begin
      if (packet[383:16] != 0 || packet[407:384] != 0 || packet[FLAG_VERTEX_ERROR])
        fail($sformatf("end-of-tile packet carries more than its tile ID and flags: %s",
                       describe(packet)));
    end else if (packet[FLAG_EMPTY] || packet[FLAG_STREAM_ERROR]) begin
      fail($sformatf("triangle packet carries end-of-tile flags: %s", describe(packet)));
    end
  endfunction

  // ---------------------------------------------------------------- clk domain
  always @(posedge clk) begin
    automatic request_t request = sample_ar();

    if (!rst_n) begin
      reset_low++;
      reset_high = 0;
    end else begin
      reset_high++;
      reset_low = 0;
    end

    // ports held during the core reset
    if (reset_low >= RESET_SETTLE) begin
      if (tile_cmd_ready !== 1'b0) fail("tile_cmd_ready is not low during the core reset");
      if (axi_rready !== 1'b0)     fail("axi_rready is not low during the core reset");
      if (axi_arvalid !== 1'b0)    fail("axi_arvalid is not low during the core reset");
      if (tri_valid !== 1'b0)      fail("tri_valid is not low during the core reset");
    end

    // known levels out of reset
    if (reset_high >= RESET_SETTLE) begin
      if ($isunknown(tile_cmd_ready)) fail("tile_cmd_ready is unknown");
      if ($isunknown(tri_valid))      fail("tri_valid is unknown");
      if ($isunknown(axi_arvalid))    fail("axi_arvalid is unknown");
      if ($isunknown(axi_rready))     fail("axi_rready is unknown");
      if (tri_valid === 1'b1 && $isunknown(tri_data))
        fail("tri_data holds unknown bits while tri_valid is high");
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize,
                                               axi_arburst, axi_arlock, axi_arcache,
                                               axi_arprot, axi_arqos}))
        fail("AR payload holds unknown bits while axi_arvalid is high");
    end
    if (reset_high > READY_SETTLE && axi_rready !== 1'b1)
      fail("axi_rready is low while the core is out of reset");
    if (reset_high == 1)
      ready_seen = 1'b0;
    if (rst_n && tile_cmd_ready === 1'b1)
      ready_seen = 1'b1;
    if (reset_high == READY_SETTLE + 1 && !ready_seen)
      fail($sformatf("tile_cmd_ready did not rise within %0d cycles of the core reset's end", READY_SETTLE));

    if (rst_n && reset_high > 1) begin

      // AR held until taken
      if (ar_pending) begin
        if (axi_arvalid !== 1'b1)
          fail($sformatf("AR at %010h withdrawn without a handshake", ar_held.address));
        else if (request != ar_held)
          fail($sformatf("AR payload changed while waiting: %010h len %0d id %0d became %010h len %0d id %0d",
                         ar_held.address, ar_held.length, ar_held.id,
                         request.address, request.length, request.id));
      end

      // packet held until taken
      if (tri_pending) begin
        if (tri_valid !== 1'b1)
          fail("tri_valid dropped without a handshake");
        else if (tri_data !== tri_held)
          fail($sformatf("tri_data changed while waiting: %s", describe(tri_data)));
      end

      // tile command held until taken
      if (cmd_pending) begin
        if (tile_cmd_valid !== 1'b1 || tile_cmd_data !== cmd_held)
          fail("tile command withdrawn or changed before its handshake");
      end

      if (axi_arvalid === 1'b1)
        check_request(request);

      // handshakes
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        if (request.id == 0)
          stream_request(request);
        else if (request.id == 1)
          fill_request(request);
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        if (axi_rid == 2'd0)
          stream_pending--;
        else if (axi_rid == 2'd1 && axi_rlast === 1'b1)
          fills_pending--;
      end
      if (tile_cmd_valid === 1'b1 && tile_cmd_ready === 1'b1) begin
        automatic tile_record_t tile;
        tile.base   = tile_cmd_data[35:0];
        tile.length = tile_cmd_data[47:36];
        tile.attr   = attr_mirror;
        open_tiles.push_back(tile);
        if (tile.length != 0)
          stream_tiles.push_back(tile);
      end
      if (tri_valid === 1'b1 && tri_ready === 1'b1) begin
        check_packet(tri_data);
        if (tri_data[FLAG_LAST] && open_tiles.size() > 0)
          void'(open_tiles.pop_front());
      end
    end

    ar_pending  = rst_n && axi_arvalid === 1'b1 && axi_arready !== 1'b1;
    ar_held     = request;
    tri_pending = rst_n && tri_valid === 1'b1 && tri_ready !== 1'b1;
    tri_held    = tri_data;
    cmd_pending = rst_n && tile_cmd_valid === 1'b1 && tile_cmd_ready !== 1'b1;
    cmd_held    = tile_cmd_data;
  end

  // Setup and the fabric are reset with the core: the tiles in flight and
  // their list reads are gone.
  always @(negedge rst_n) begin
    stream_tiles.delete();
    open_tiles.delete();
    stream_offset  = 0;
    stream_pending = 0;
    fills_pending  = 0;
    ar_pending    = 1'b0;
    tri_pending   = 1'b0;
    cmd_pending   = 1'b0;
  end

  // ---------------------------------------------------------------- clk_reg domain
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_reset_low++;
      reg_reset_high = 0;
    end else begin
      reg_reset_high++;
      reg_reset_low = 0;
    end

    if (reg_reset_low >= RESET_SETTLE && reg_ack !== 1'b0)
      fail("reg_ack is not low during the register-port reset");
    if (reg_reset_high >= RESET_SETTLE && $isunknown(reg_ack))
      fail("reg_ack is unknown");
    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail("reg_rdata holds unknown bits while reg_ack is high");

    // acknowledge timing, outside both resets
    if (!rst_n || core_reset_recent())
      core_reset_near = 1'b1;
    if (reg_req === 1'b1 && !req_previous || reg_req !== 1'b1 && req_previous) begin
      ack_wait        = 0;
      core_reset_near = !rst_n;
    end else if ((reg_req === 1'b1) != (reg_ack === 1'b1)) begin
      ack_wait++;
      if (ack_wait == ACK_CYCLES + 1 && rst_reg_n && reg_reset_high > ACK_CYCLES + 2 && !core_reset_near)
        fail($sformatf("reg_ack has not followed reg_req within %0d clk_reg cycles", ACK_CYCLES));
    end

    if (rst_reg_n && reg_reset_high > 1) begin
      if (reg_ack === 1'b1 && !ack_previous) begin
        if (!req_previous)
          fail("reg_ack rose without a request");
        if (served)
          fail("reg_ack rose twice for one request");
        if (reg_write === 1'b1 && reg_rdata !== 32'h0)
          fail($sformatf("write acknowledged with reg_rdata %08h, not 0", reg_rdata));
        served = 1'b1;
      end
      if (reg_ack === 1'b0 && ack_previous && req_previous)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && ack_previous && reg_rdata !== rdata_previous)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high",
                       rdata_previous, reg_rdata));
      if (reg_req === 1'b1 && !req_previous)
        served = 1'b0;
    end else begin
      served = 1'b0;
    end

    req_previous   = reg_req === 1'b1;
    ack_previous   = reg_ack === 1'b1;
    rdata_previous = reg_rdata;
  end

  // a core reset within the last few clk cycles holds an access back
  function automatic bit core_reset_recent();
    return reset_low > 0 || (reset_high > 0 && reset_high < 2 * READY_SETTLE);
  endfunction

  function automatic void final_check();
    if (stream_tiles.size() > 1 || (stream_tiles.size() == 1 && stream_offset == 0))
      fail($sformatf("%0d accepted lists were never read (first at %010h)",
                     stream_tiles.size(), {stream_tiles[0].base, 4'h0}));
    note($sformatf("AXI: %0d list reads, %0d fills", stream_requests, fill_requests));
  endfunction

endmodule
