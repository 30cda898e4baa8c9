// ----------------------------------------------------------------------------
// gardiner_pa_tb_pkg.sv : testbench case data, shared state and helpers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package gardiner_pa_tb_pkg;

  // ---------------------------------------------------------------- register map
  localparam bit [7:0]  REG_ID             = 8'h00;
  localparam bit [7:0]  REG_CTRL           = 8'h04;
  localparam bit [7:0]  REG_STATUS         = 8'h08;
  localparam bit [7:0]  REG_VERTEX_BASE_LO = 8'h0C;
  localparam bit [7:0]  REG_VERTEX_BASE_HI = 8'h10;
  localparam bit [7:0]  REG_AXI_ATTR       = 8'h14;
  localparam bit [7:0]  REG_ERROR_STATUS   = 8'h18;
  localparam bit [7:0]  REG_ERROR_ADDR_LO  = 8'h1C;
  localparam bit [7:0]  REG_ERROR_ADDR_HI  = 8'h20;
  localparam bit [7:0]  REG_TILE_COUNT     = 8'h24;
  localparam bit [7:0]  REG_TRIANGLE_COUNT = 8'h28;
  localparam bit [7:0]  REG_FILL_COUNT     = 8'h2C;
  localparam bit [7:0]  REG_LAST           = 8'h2C;

  localparam bit [31:0] ID_VALUE           = 32'h4750_0103;
  localparam bit [31:0] AXI_ATTR_MASK      = 32'h0000_0F7F;

  // ---------------------------------------------------------------- packet fields
  localparam int FLAG_LAST         = 408;
  localparam int FLAG_EMPTY        = 409;
  localparam int FLAG_VERTEX_ERROR = 410;
  localparam int FLAG_STREAM_ERROR = 411;

  // ---------------------------------------------------------------- error kinds
  localparam int ERROR_STREAM_SLVERR = 1;
  localparam int ERROR_STREAM_DECERR = 2;
  localparam int ERROR_FILL_SLVERR   = 3;
  localparam int ERROR_FILL_DECERR   = 4;
  localparam int ERROR_MALFORMED     = 5;
  localparam int ERROR_RAN_OUT       = 6;

  // ---------------------------------------------------------------- probe tiles
  localparam int        PROBE_EMPTY     = 0;
  localparam int        PROBE_MALFORMED = 1;
  localparam int        PROBE_RAN_OUT   = 2;
  localparam int        PROBE_SLVERR    = 3;
  localparam int        PROBE_DECERR    = 4;
  localparam bit [39:0] PROBE_SPAN      = 40'h1_0000;

  // ---------------------------------------------------------------- register access phases
  localparam int PHASE_IDLE    = 0;
  localparam int PHASE_SETUP   = 1;
  localparam int PHASE_REQUEST = 2;
  localparam int PHASE_ACKED   = 3;
  localparam int PHASE_RELEASE = 4;

  // ---------------------------------------------------------------- program steps
  localparam int STEP_BASE  = 0;
  localparam int STEP_ATTR  = 1;
  localparam int STEP_TILE  = 2;
  localparam int STEP_PHASE = 3;

  typedef struct packed {
    bit [1:0]  kind;
    bit [63:0] value;
  } step_t;

  // ---------------------------------------------------------------- ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DROPS  = 2;

  // ---------------------------------------------------------------- case contents
  string      case_name = "";
  bit [127:0] memory      [bit [35:0]];
  bit [1:0]   memory_resp [bit [35:0]];
  step_t      steps[$];
  bit [63:0]  tile_command[$];
  bit [39:0]  tile_base[$];
  bit [11:0]  tile_attr[$];
  string      tile_phase[$];
  int         tile_step[$];
  bit         tile_probe[$];
  bit [415:0] expected [int][$];
  bit [39:0]  latency_beat [longint];
  int         latency_tile  [bit [39:0]];
  int         latency_index [bit [39:0]];
  bit [39:0]  fills_required [int][$];
  int         fills_exact    [int];
  int         expected_error_kind    = 0;
  bit [39:0]  expected_error_address = '0;
  bit         expected_error_given   = 1'b0;
  int         case_triangles         = 0;

  // ---------------------------------------------------------------- run state
  longint     cycle          = 0;
  int         failures       = 0;
  int         send_queue[$];
  int         accepted[$];
  bit         tile_done[$];
  int         progress[$];
  int         core_resets    = 0;

  // ---------------------------------------------------------------- counts since the last counter clear
  longint     triangles_seen = 0;
  longint     ends_seen      = 0;
  longint     fills_seen     = 0;
  longint     packets_total  = 0;
  longint     last_packet_cycle = 0;

  // ---------------------------------------------------------------- register mirrors
  bit [11:0]  attr_mirror    = '0;
  bit [39:0]  base_mirror    = '0;

  // ---------------------------------------------------------------- slave status
  bit         stream_burst_open = 1'b0;
  bit         fill_burst_open   = 1'b0;
  longint     stream_beat_cycle [bit [39:0]];
  longint     stream_request_cycle [bit [39:0]];
  bit [39:0]  fill_log[$];

  // ---------------------------------------------------------------- knobs
  int         latency_min        = 4;
  int         latency_max        = 4;
  int         rvalid_gap_percent = 0;
  int         exokay_percent     = 0;
  bit         interleave         = 1'b0;
  int         arready_mode       = READY_ALWAYS;
  int         arready_percent    = 100;
  int         tri_ready_mode     = READY_ALWAYS;
  int         tri_ready_percent  = 100;
  int         tri_ready_hold     = 0;
  int         tile_gap_percent   = 0;
  bit         hold_latency_beats = 1'b0;

  // All ones is no beat address, so no beat is held.
  bit [39:0]  held_beat          = '1;
  longint     held_beat_release  = 0;

  // ---------------------------------------------------------------- reporting
  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("[%0t] ERROR %s", $time, message);
    if (failures == 40)
      $display("[%0t] ERROR further errors are counted but not printed", $time);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // ---------------------------------------------------------------- random numbers
  // Every component keeps its own xorshift state so that a run gives the
  // same stimulus in every simulator, whatever the order of its processes.
  function automatic bit [31:0] scramble(bit [31:0] state);
    bit [31:0] next = (state == 0) ? 32'h6d2b_79f5 : state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic bit [31:0] seed_from(string text, int salt);
    bit [31:0] hash = 32'h811c_9dc5 ^ salt;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ {24'h0, text[i]}) * 32'h0100_0193;
    return scramble(hash);
  endfunction

  // ---------------------------------------------------------------- packet helpers
  function automatic bit is_end(bit [415:0] packet);
    return packet[FLAG_LAST];
  endfunction

  function automatic string describe(bit [415:0] packet);
    return $sformatf("flags %02h prim %06h v0 %032h v1 %032h v2 %032h",
                     packet[415:408], packet[407:384], packet[127:0],
                     packet[255:128], packet[383:256]);
  endfunction

  function automatic bit [415:0] end_packet(bit [15:0] tile_id, bit empty, bit stream_error);
    bit [415:0] packet = '0;
    packet[15:0]              = tile_id;
    packet[FLAG_LAST]         = 1'b1;
    packet[FLAG_EMPTY]        = empty;
    packet[FLAG_STREAM_ERROR] = stream_error;
    return packet;
  endfunction

  function automatic bit [35:0] beat_index(bit [39:0] address);
    return address[39:4];
  endfunction

  function automatic int tiles_pending();
    int count = 0;
    foreach (tile_done[t])
      if (!tile_done[t])
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------- case file
  function automatic string trim(string text);
    int last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " "))
      last--;
    return (last < 0) ? "" : text.substr(0, last);
  endfunction

  function automatic int add_tile(bit [63:0] command, bit [39:0] base, bit [11:0] attr,
                                  string phase, int step, bit probe);
    tile_command.push_back(command);
    tile_base.push_back(base);
    tile_attr.push_back(attr);
    tile_phase.push_back(phase);
    tile_step.push_back(step);
    tile_probe.push_back(probe);
    tile_done.push_back(1'b0);
    progress.push_back(0);
    return tile_command.size() - 1;
  endfunction

  task automatic load_case(string name);
    string      path;
    string      line;
    string      phase = "none";
    bit [39:0]  base  = '0;
    bit [11:0]  attr  = '0;
    int         file;
    int         line_number = 0;
    bit         ok;
    int         tile;
    int         index;
    bit [39:0]  address;
    bit [127:0] data;
    bit [415:0] packet;
    bit [63:0]  value;
    step_t      step;
    bit [7:0]   tag;

    case_name = name;
    path = {"tests/cases/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return;
    end

    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#")
        continue;
      tag = line[0];
      ok  = 1'b0;

      case (tag)
        "M": begin
          ok = ($sscanf(line, "M %h %h", address, data) == 2) && address[3:0] == 0;
          memory[beat_index(address)] = data;
        end
        "X": begin
          ok = ($sscanf(line, "X %h %h", address, value) == 2) && address[3:0] == 0
               && (value == 2 || value == 3);
          memory_resp[beat_index(address)] = value[1:0];
        end
        "B": begin
          ok = ($sscanf(line, "B %h", value) == 1) && value[7:0] == 0 && value[63:40] == 0;
          base       = value[39:0];
          step.kind  = STEP_BASE;
          step.value = value;
          steps.push_back(step);
        end
        "A": begin
          ok = ($sscanf(line, "A %h", value) == 1) && value[63:12] == 0;
          attr       = value[11:0];
          step.kind  = STEP_ATTR;
          step.value = value;
          steps.push_back(step);
        end
        "F": begin
          ok = line.len() > 2;
          if (ok)
            phase = line.substr(2, line.len() - 1);
          step.kind  = STEP_PHASE;
          step.value = '0;
          steps.push_back(step);
        end
        "T": begin
          ok = ($sscanf(line, "T %h", value) == 1);
          tile       = add_tile(value, base, attr, phase, steps.size(), 1'b0);
          step.kind  = STEP_TILE;
          step.value = tile;
          steps.push_back(step);
        end
        "P": begin
          ok = ($sscanf(line, "P %d %h", tile, packet) == 2) && tile >= 0
               && tile < tile_command.size();
          if (ok) begin
            expected[tile].push_back(packet);
            if (!is_end(packet))
              case_triangles++;
          end
        end
        "L": begin
          ok = ($sscanf(line, "L %d %d %h", tile, index, address) == 3) && address[3:0] == 0;
          latency_beat[{32'(tile), 32'(index)}] = address;
          if (!latency_tile.exists(address)) begin
            latency_tile[address]  = tile;
            latency_index[address] = index;
          end
        end
        "R": begin
          ok = ($sscanf(line, "R %d %h", tile, address) == 2) && address[7:0] == 0
               && tile >= 0 && tile < tile_command.size();
          if (ok)
            fills_required[tile].push_back(address);
        end
        "N": begin
          ok = ($sscanf(line, "N %d %d", tile, index) == 2) && index >= 0
               && tile >= 0 && tile < tile_command.size();
          if (ok)
            fills_exact[tile] = index;
        end
        "E": begin
          ok = ($sscanf(line, "E %h %h", value, address) == 2) && value <= 6;
          expected_error_kind    = int'(value);
          expected_error_address = address;
          expected_error_given   = 1'b1;
        end
        default: ok = 1'b0;
      endcase

      if (!ok)
        fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
    end
    $fclose(file);

    // case consistency
    if (tile_command.size() == 0)
      fail($sformatf("%s holds no tile", path));
    foreach (tile_command[t]) begin
      if (!expected.exists(t) || expected[t].size() == 0)
        fail($sformatf("%s: tile %0d has no expected packet", path, t));
      else begin
        for (int i = 0; i < expected[t].size(); i++)
          if (is_end(expected[t][i]) != (i == expected[t].size() - 1))
            fail($sformatf("%s: tile %0d packet %0d misplaces the end packet", path, t, i));
      end
    end
    if (!expected_error_given)
      fail($sformatf("%s has no E line", path));
    note($sformatf("case %s: %0d tiles, %0d triangle packets, %0d memory beats",
                   name, tile_command.size(), case_triangles, memory.num()));
  endtask

  // ---------------------------------------------------------------- probe tiles
  // Single-beat tiles built by the testbench in an address window that the
  // case leaves free. Their end packet and error report follow from the
  // stream format alone.
  int        probe_count  = 0;
  bit [39:0] probe_region = '0;

  // the first 64 KB window that no memory line and no list touches
  function automatic bit region_free(bit [39:0] region);
    foreach (memory[beat])
      if ({beat, 4'h0} >= region && {beat, 4'h0} < region + PROBE_SPAN)
        return 1'b0;
    foreach (memory_resp[beat])
      if ({beat, 4'h0} >= region && {beat, 4'h0} < region + PROBE_SPAN)
        return 1'b0;
    foreach (tile_command[t]) begin
      bit [39:0] first = {tile_command[t][35:0], 4'h0};
      bit [39:0] last  = first + {24'h0, tile_command[t][47:36], 4'h0};
      if (last > region && first < region + PROBE_SPAN)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void choose_probe_region();
    for (int candidate = 0; candidate < 64; candidate++) begin
      bit [39:0] region = 40'hf0_0000_0000 - 40'(candidate) * 40'h3_2100_0000;
      if (region_free(region)) begin
        probe_region = region;
        return;
      end
    end
    fail("no free address window is left for probe tiles");
  endfunction

  function automatic int add_probe(int kind, output int error_kind, output bit [39:0] error_address);
    bit [39:0]  address = probe_region + 40'(probe_count % 256) * 40'h100;
    bit [15:0]  tile_id = 16'hfe00 + 16'(probe_count);
    bit [11:0]  length  = (kind == PROBE_EMPTY) ? 12'd0 : 12'd1;
    bit [39:0]  prim    = {24'h00_0123 + 24'(probe_count), 16'h0004};
    int         tile;

    probe_count++;
    error_kind    = 0;
    error_address = '0;
    case (kind)
      PROBE_MALFORMED: begin
        memory[beat_index(address)] = 128'h000f;
        error_kind    = ERROR_MALFORMED;
        error_address = address;
      end
      PROBE_RAN_OUT: begin
        memory[beat_index(address)] = {8'h00, prim, prim, prim};
        error_kind    = ERROR_RAN_OUT;
        error_address = address + 40'h10;
      end
      PROBE_SLVERR: begin
        memory[beat_index(address)]      = '0;
        memory_resp[beat_index(address)] = 2'd2;
        error_kind    = ERROR_STREAM_SLVERR;
        error_address = address;
      end
      PROBE_DECERR: begin
        memory[beat_index(address)]      = '0;
        memory_resp[beat_index(address)] = 2'd3;
        error_kind    = ERROR_STREAM_DECERR;
        error_address = address;
      end
      default: ;
    endcase

    tile = add_tile({tile_id, length, address[39:4]}, base_mirror, attr_mirror, "none", -1, 1'b1);
    expected[tile].push_back(end_packet(tile_id, 1'b1, kind != PROBE_EMPTY));
    return tile;
  endfunction

endpackage
