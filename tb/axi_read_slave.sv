// ----------------------------------------------------------------------------
// axi_read_slave.sv : AXI4 read slave with random latency
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module axi_read_slave
  import gardiner_pa_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [1:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [1:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  localparam int POST_HOLD_CYCLES = 100;
  localparam int DRAIN_CYCLES     = 8;

  typedef struct packed {
    bit [39:0] address;
    bit [7:0]  length;
    bit [7:0]  sent;
    bit [63:0] ready_cycle;
  } burst_t;

  burst_t    bursts[4][$];
  bit [31:0] random_state  = 32'h2468_ace1;
  bit        arready_q     = 1'b0;
  bit        rvalid_q      = 1'b0;
  int        current_id    = -1;
  longint    stream_hold   = 0;
  longint    last_stream   = 0;

  // ARESETn is rst_n itself, so the slave leaves every channel idle from
  // the moment the reset is asserted.
  assign axi_arready = arready_q && rst_n;
  assign axi_rvalid  = rvalid_q && rst_n;

  function automatic int unsigned draw(int unsigned range);
    random_state = scramble(random_state);
    return (range == 0) ? 0 : random_state % range;
  endfunction

  function automatic bit next_ready(int mode, int percent, bit previous_low);
    case (mode)
      READY_RANDOM: return draw(100) < percent;
      READY_DROPS:  return previous_low || draw(100) >= percent;
      default:      return 1'b1;
    endcase
  endfunction

  // ---------------------------------------------------------------- beat choice
  function automatic bit beat_allowed(int id);
    burst_t    burst;
    bit [39:0] address;

    if (bursts[id].size() == 0)
      return 1'b0;
    burst = bursts[id][0];
    if (longint'(burst.ready_cycle) > cycle)
      return 1'b0;
    // a held list beat waits for its release cycle
    address = burst.address + {28'h0, burst.sent, 4'h0};
    if (id == 0 && address == held_beat && cycle < held_beat_release)
      return 1'b0;
    if (id != 0 || !hold_latency_beats)
      return 1'b1;

    // latency run: a measured beat waits until every earlier packet has left
    if (cycle < stream_hold)
      return 1'b0;
    if (latency_tile.exists(address)) begin
      if (accepted.size() == 0 || accepted[0] != latency_tile[address])
        return 1'b0;
      if (progress[latency_tile[address]] < latency_index[address])
        return 1'b0;
      if (cycle < last_packet_cycle + DRAIN_CYCLES)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int choose_id();
    int candidates[$];

    if (current_id >= 0 && !interleave && beat_allowed(current_id))
      return current_id;
    for (int id = 0; id < 4; id++)
      if (beat_allowed(id) && (interleave || current_id < 0 || id == current_id))
        candidates.push_back(id);
    if (candidates.size() == 0)
      return -1;
    return candidates[draw(candidates.size())];
  endfunction

  function automatic void present(int id);
    burst_t    burst   = bursts[id][0];
    bit [39:0] address = burst.address + {28'h0, burst.sent, 4'h0};
    bit [35:0] beat    = beat_index(address);

    axi_rid   <= id[1:0];
    axi_rdata <= memory.exists(beat) ? memory[beat] : '0;
    axi_rresp <= memory_resp.exists(beat) ? memory_resp[beat]
                 : (draw(100) < exokay_percent) ? 2'b01 : 2'b00;
    axi_rlast <= (burst.sent == burst.length);
    rvalid_q  <= 1'b1;
    current_id = id;
  endfunction

  initial begin
    axi_rid   = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int id = 0; id < 4; id++)
        bursts[id].delete();
      arready_q  <= 1'b0;
      rvalid_q   <= 1'b0;
      current_id  = -1;
      stream_burst_open = 1'b0;
      fill_burst_open   = 1'b0;
    end else begin

      // address channel
      if (axi_arvalid && arready_q) begin
        automatic burst_t burst;
        burst.address     = axi_araddr;
        burst.length      = axi_arlen;
        burst.sent        = '0;
        burst.ready_cycle = 64'(cycle + latency_min + draw(latency_max - latency_min + 1));
        bursts[axi_arid].push_back(burst);
        if (axi_arid == 2'd1) begin
          fills_seen++;
          fill_log.push_back(axi_araddr);
        end
      end
      arready_q <= next_ready(arready_mode, arready_percent, !arready_q);

      // data channel
      if (rvalid_q && axi_rready) begin
        automatic burst_t    burst   = bursts[current_id][0];
        automatic bit [39:0] address = burst.address + {28'h0, burst.sent, 4'h0};
        if (current_id == 0) begin
          stream_beat_cycle[address] = cycle;
          last_stream = cycle;
          if (hold_latency_beats && latency_tile.exists(address))
            stream_hold = cycle + POST_HOLD_CYCLES;
        end
        if (burst.sent == burst.length) begin
          void'(bursts[current_id].pop_front());
          if (!interleave)
            current_id = -1;
        end else begin
          bursts[current_id][0].sent = burst.sent + 1;
        end
        rvalid_q <= 1'b0;
      end
      if (!rvalid_q || axi_rready) begin
        automatic int id = -1;
        if (draw(100) >= rvalid_gap_percent)
          id = choose_id();
        if (id >= 0)
          present(id);
        else
          rvalid_q <= 1'b0;
      end

      stream_burst_open = bursts[0].size() > 0 && bursts[0][0].sent != 0;
      fill_burst_open   = bursts[1].size() > 0 && bursts[1][0].sent != 0;
    end
  end

  function automatic void seed(bit [31:0] value);
    random_state = value;
  endfunction

endmodule
