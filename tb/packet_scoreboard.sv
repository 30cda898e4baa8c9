// ----------------------------------------------------------------------------
// packet_scoreboard.sv : expected packets, latency bound and figures
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module packet_scoreboard
  import gardiner_pa_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tri_valid,
  input  logic         tri_ready,
  input  logic [415:0] tri_data
);

  localparam int LATENCY_BOUND = 17;

  int     phase_triangles [string];
  longint phase_first     [string];
  longint phase_last      [string];
  longint previous_cycle  = 0;
  int     latency_checked = 0;
  int     latency_worst   = 0;
  int     discarded       = 0;

  // ---------------------------------------------------------------- core reset
  // Setup drops the partial tile, and every tile without its end packet is
  // sent again from its first packet.
  always @(negedge rst_n) begin
    foreach (accepted[i]) begin
      if (progress[accepted[i]] > 0)
        discarded++;
      progress[accepted[i]] = 0;
    end
    accepted.delete();
  end

  // ---------------------------------------------------------------- latency
  function automatic void check_latency(int tile, int index, bit [415:0] packet);
    longint key      = {32'(tile), 32'(index)};
    longint previous = {32'(tile), 32'(index - 1)};
    bit [39:0] beat;
    longint bound;

    if (!latency_beat.exists(key))
      return;
    beat = latency_beat[key];
    if (!stream_beat_cycle.exists(beat)) begin
      fail($sformatf("tile %0d packet %0d: its beat %010h was never returned", tile, index, beat));
      return;
    end
    bound = stream_beat_cycle[beat] + LATENCY_BOUND;
    if (index > 0 && latency_beat.exists(previous) && latency_beat[previous] == beat
        && previous_cycle + 1 > bound)
      bound = previous_cycle + 1;
    latency_checked++;
    if (int'(cycle - stream_beat_cycle[beat]) > latency_worst)
      latency_worst = int'(cycle - stream_beat_cycle[beat]);
    if (cycle > bound)
      fail($sformatf("tile %0d packet %0d left %0d cycles after its beat %010h, bound %0d cycles (prim %06h)",
                     tile, index, cycle - stream_beat_cycle[beat], beat,
                     bound - stream_beat_cycle[beat], packet[407:384]));
  endfunction

  // ---------------------------------------------------------------- figures
  function automatic void count_phase(int tile);
    string phase = tile_phase[tile];
    if (!phase_triangles.exists(phase)) begin
      phase_triangles[phase] = 0;
      phase_first[phase]     = cycle;
    end
    phase_triangles[phase]++;
    phase_last[phase] = cycle;
  endfunction

  // ---------------------------------------------------------------- packet handshake
  always @(posedge clk) begin
    if (rst_n && tri_valid === 1'b1 && tri_ready === 1'b1) begin
      automatic bit [415:0] packet = tri_data;
      automatic int         tile;
      automatic int         index;

      packets_total++;
      last_packet_cycle = cycle;
      if (packet[FLAG_LAST]) ends_seen++;
      else                   triangles_seen++;

      if (accepted.size() == 0) begin
        fail($sformatf("packet with no tile in flight: %s", describe(packet)));
      end else begin
        tile  = accepted[0];
        index = progress[tile];
        if (index >= expected[tile].size()) begin
          fail($sformatf("tile %0d: packet %0d is beyond its %0d expected packets: %s",
                         tile, index, expected[tile].size(), describe(packet)));
        end else begin
          if (packet !== expected[tile][index]) begin
            fail($sformatf("tile %0d packet %0d differs", tile, index));
            $display("    expected %s", describe(expected[tile][index]));
            $display("    seen     %s", describe(packet));
          end
          if (!packet[FLAG_LAST]) begin
            count_phase(tile);
            check_latency(tile, index, packet);
          end
        end
        progress[tile] = index + 1;
        if (packet[FLAG_LAST]) begin
          if (packet[15:0] !== tile_command[tile][63:48])
            fail($sformatf("tile %0d: end packet carries tile ID %04h, the command %04h",
                           tile, packet[15:0], tile_command[tile][63:48]));
          if (progress[tile] != expected[tile].size())
            fail($sformatf("tile %0d ended after %0d packets, expected %0d",
                           tile, progress[tile], expected[tile].size()));
          tile_done[tile] = 1'b1;
          void'(accepted.pop_front());
        end
      end
      previous_cycle = cycle;
    end
  end

  // ---------------------------------------------------------------- reports
  function automatic void print_figure(string phase, string name);
    if (!phase_triangles.exists(phase)) begin
      fail($sformatf("no triangle packet of phase %s was seen, so its figures are missing", phase));
      return;
    end
    $display("FIGURE %s_triangles %0d", name, phase_triangles[phase]);
    $display("FIGURE %s_cycles %0d", name, phase_last[phase] - phase_first[phase] + 1);
    note($sformatf("phase %s: %0d triangles in %0d cycles", phase, phase_triangles[phase],
                   phase_last[phase] - phase_first[phase] + 1));
  endfunction

  function automatic void final_check();
    foreach (tile_done[t]) begin
      if (!tile_done[t])
        fail($sformatf("tile %0d did not finish: %0d of %0d packets seen",
                       t, progress[t], expected[t].size()));
    end
    if (accepted.size() != 0)
      fail($sformatf("%0d accepted tiles are still open at the end", accepted.size()));
    if (latency_beat.num() > 0) begin
      if (latency_checked != latency_beat.num())
        fail($sformatf("%0d of %0d latency checks were made", latency_checked, latency_beat.num()));
      note($sformatf("latency: %0d triangle packets measured, at most %0d cycles after their beat",
                     latency_checked, latency_worst));
    end
    note($sformatf("scoreboard: %0d packets compared, %0d partial tiles discarded at core resets",
                   packets_total, discarded));
  endfunction

endmodule
