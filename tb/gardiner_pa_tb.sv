// ----------------------------------------------------------------------------
// gardiner_pa_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module gardiner_pa_tb;

  import gardiner_pa_tb_pkg::*;

  // ---------------------------------------------------------------- clocks and resets
  logic clk;
  logic clk_reg;
  logic rst_n     = 1'b0;
  logic rst_reg_n = 1'b0;

  clock_source #(.PERIOD_NS(1.176), .PLUSARG("period_ns=%f")) u_clk (.clk(clk));
  clock_source #(.PERIOD_NS(10.0), .START_NS(3.37))           u_clk_reg (.clk(clk_reg));

  // ---------------------------------------------------------------- ports
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         tile_cmd_valid;
  logic         tile_cmd_ready;
  logic [63:0]  tile_cmd_data;
  logic         tri_valid;
  logic         tri_ready;
  logic [415:0] tri_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [1:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [1:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  // ---------------------------------------------------------------- design
  gardiner_pa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tile_cmd_valid (tile_cmd_valid),
    .tile_cmd_ready (tile_cmd_ready),
    .tile_cmd_data  (tile_cmd_data),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arqos      (axi_arqos),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // ---------------------------------------------------------------- testbench components
  tile_driver u_tiles (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_cmd_valid (tile_cmd_valid),
    .tile_cmd_ready (tile_cmd_ready),
    .tile_cmd_data  (tile_cmd_data)
  );

  axi_read_slave u_slave (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  triangle_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .tri_ready (tri_ready)
  );

  register_requester u_register (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  packet_scoreboard u_scoreboard (
    .clk       (clk),
    .rst_n     (rst_n),
    .tri_valid (tri_valid),
    .tri_ready (tri_ready),
    .tri_data  (tri_data)
  );

  protocol_checks u_checks (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .tile_cmd_valid (tile_cmd_valid),
    .tile_cmd_ready (tile_cmd_ready),
    .tile_cmd_data  (tile_cmd_data),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_data       (tri_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arqos      (axi_arqos),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rlast      (axi_rlast),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_rdata      (reg_rdata)
  );

  // ---------------------------------------------------------------- cycle counts
  // Counted on the falling edge so that every process sees one value at a
  // rising edge.
  localparam int HISTORY = 16;
  localparam int LAG     = 8;

  longint triangles_history [HISTORY];
  longint ends_history      [HISTORY];
  longint fills_history     [HISTORY];
  longint accepts_history   [HISTORY];
  int     open_history      [HISTORY];
  longint accepts_total     = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      triangles_history[i] = 0;
      ends_history[i]      = 0;
      fills_history[i]     = 0;
      accepts_history[i]   = 0;
      open_history[i]      = 0;
    end
  end

  always @(negedge clk) begin
    automatic int slot;
    cycle++;
    slot = int'(cycle % HISTORY);
    triangles_history[slot] = triangles_seen;
    ends_history[slot]      = ends_seen;
    fills_history[slot]     = fills_seen;
    accepts_history[slot]   = accepts_total;
    open_history[slot]      = accepted.size();
  end

  always @(posedge clk)
    if (rst_n && tile_cmd_valid && tile_cmd_ready)
      accepts_total++;

  function automatic int lagged_slot();
    return int'((cycle + HISTORY - LAG) % HISTORY);
  endfunction

  // ---------------------------------------------------------------- run state
  string     test_name    = "";
  string     case_file    = "";
  bit [31:0] run_seed     = 32'h0;
  bit [31:0] random_state = 32'h0;
  int        program_step = 0;
  int        resets_seen  = 0;
  realtime   core_rise    = 0;
  int        reset_probes[$];
  bit        traffic_done = 1'b0;
  bit        events_done  = 1'b0;
  int        alongside    = 0;
  longint    reset_window_triangles = 0;
  longint    pending_seen = 0;

  function automatic int unsigned draw(int unsigned range);
    random_state = scramble(random_state);
    return (range == 0) ? 0 : random_state % range;
  endfunction

  // ---------------------------------------------------------------- end of run
  task automatic finish_run();
    u_scoreboard.final_check();
    u_checks.final_check();
    note($sformatf("run %s on case %s finished at cycle %0d", test_name, case_name, cycle));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
      $error("run %s failed with %0d errors", test_name, failures);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------- watchdogs
  initial begin
    automatic int limit_us = 600;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: run not finished after %0d us of simulated time", limit_us));
    finish_run();
  end

  initial begin
    automatic longint last_seen  = 0;
    automatic longint last_count = 0;
    automatic longint last_idle  = 0;
    automatic int     last_regs  = 0;
    forever begin
      repeat (1000) @(posedge clk);
      if (failures > 200) begin
        note("stopping after 200 errors");
        finish_run();
      end
      if (u_register.accesses != last_regs || packets_total != last_count) begin
        last_regs = u_register.accesses;
        last_idle = cycle;
      end else if (cycle - last_idle > 100000) begin
        fail($sformatf("watchdog: no packet and no register access for %0d cycles", cycle - last_idle));
        finish_run();
      end
      if (packets_total != last_count || accepted.size() == 0) begin
        last_count = packets_total;
        last_seen  = cycle;
      end else if (cycle - last_seen > 40000) begin
        fail($sformatf("watchdog: %0d tiles in flight and no packet for %0d cycles (head tile %0d, %0d packets of it seen)",
                       accepted.size(), cycle - last_seen, accepted[0], progress[accepted[0]]));
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------- register helpers
  task automatic reg_write_value(bit [7:0] address, bit [31:0] data);
    u_register.write(address, data);
  endtask

  task automatic reg_read_value(bit [7:0] address, output bit [31:0] data);
    u_register.read(address, data);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] value, string what);
    u_register.expect_read(address, value, what);
  endtask

  task automatic program_base(bit [39:0] base);
    bit [31:0] rdata;
    bit        cut_low;
    bit        cut_high;
    u_register.acquire();
    u_register.transfer(1'b1, REG_VERTEX_BASE_LO, base[31:0], rdata, cut_low);
    u_register.transfer(1'b1, REG_VERTEX_BASE_HI, {24'h0, base[39:32]}, rdata, cut_high);
    base_mirror = base;
    u_register.release_port();
    if (cut_low || cut_high)
      fail("VERTEX_BASE write cut by a register-port reset");
  endtask

  // ---------------------------------------------------------------- tile helpers
  function automatic bit program_tiles_done();
    foreach (tile_done[t])
      if (!tile_probe[t] && tile_step[t] < program_step && !tile_done[t])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_tiles(int tiles[$], string what);
    longint start = cycle;
    foreach (tiles[i]) begin
      while (!tile_done[tiles[i]]) begin
        @(posedge clk);
        if (cycle - start > 200000) begin
          fail($sformatf("%s: tile %0d not finished after %0d cycles", what, tiles[i], cycle - start));
          return;
        end
      end
    end
  endtask

  task automatic send_and_wait(int tiles[$], string what);
    foreach (tiles[i])
      send_queue.push_back(tiles[i]);
    wait_tiles(tiles, what);
  endtask

  function automatic int copy_tile(int tile);
    int copy = add_tile(tile_command[tile], tile_base[tile], tile_attr[tile], "none", -1, 1'b1);
    for (int i = 0; i < expected[tile].size(); i++)
      expected[copy].push_back(expected[tile][i]);
    return copy;
  endfunction

  function automatic int probe(int kind);
    int        error_kind;
    bit [39:0] error_address;
    return add_probe(kind, error_kind, error_address);
  endfunction

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ---------------------------------------------------------------- program execution
  // Runs the command section of the case. After a core reset it programs the
  // registers in force for the first unfinished tile and sends that tile and
  // every later one again.
  task automatic rewind();
    int first = -1;
    while (!rst_n)
      @(posedge clk);
    resets_seen = core_resets;
    foreach (tile_done[t])
      if (first < 0 && !tile_probe[t] && !tile_done[t])
        first = t;
    if (first < 0) begin
      program_step = steps.size();
      return;
    end
    if (tile_base[first] != 0)
      program_base(tile_base[first]);
    if (tile_attr[first] != 0)
      reg_write_value(REG_AXI_ATTR, {20'h0, tile_attr[first]});
    if (first > 0 && tile_step[first] > program_step)
      fail($sformatf("rewind to tile %0d, which was never sent", first));
    program_step = tile_step[first];
    note($sformatf("core reset: sending tiles again from tile %0d", first));
  endtask

  // ---------------------------------------------------------------- tiles started with nothing in flight
  // Tiles of the drained and queue_full phases are sent only once every
  // earlier packet has left, and the fills of each are checked against its
  // R and N lines before the next tile is sent. A queue_full tile also holds
  // tri_ready low long enough for its triangles to fill the output, the
  // pending queue and the lookup behind it.
  localparam int QUEUE_FULL_HOLD = 500;

  int idle_tile = -1;

  task automatic start_tile(int tile);
    string phase = tile_phase[tile];
    bit    alone = (phase == "drained" || phase == "queue_full");
    if (!alone && idle_tile < 0)
      return;
    while (!u_tiles.idle() || accepted.size() != 0)
      @(posedge clk);
    check_idle_fills();
    if (!alone)
      return;
    fill_log.delete();
    idle_tile = tile;

    // set away from the clock edge at which the sink counts the hold down
    if (phase == "queue_full") begin
      @(negedge clk);
      if (tri_ready_hold < QUEUE_FULL_HOLD)
        tri_ready_hold = QUEUE_FULL_HOLD;
    end
  endtask

  function automatic void check_idle_fills();
    int        tile = idle_tile;
    bit [39:0] required[$];
    if (tile < 0)
      return;
    idle_tile = -1;
    if (fills_required.exists(tile))
      required = fills_required[tile];
    foreach (required[i]) begin
      bit found = 1'b0;
      foreach (fill_log[k])
        if (fill_log[k] == required[i])
          found = 1'b1;
      if (!found)
        fail($sformatf("tile %0d, sent with nothing in flight, did not fill block %010h", tile, required[i]));
    end
    if (fills_exact.exists(tile) && fill_log.size() != fills_exact[tile])
      fail($sformatf("tile %0d, sent with nothing in flight, made %0d fills, expected %0d (first %010h)",
                     tile, fill_log.size(), fills_exact[tile], (fill_log.size() > 0) ? fill_log[0] : '0));
  endfunction

  task automatic run_program();
    step_t step;
    forever begin
      if (core_resets != resets_seen) begin
        rewind();
        continue;
      end
      if (program_step >= steps.size()) begin
        if (program_tiles_done() && u_tiles.idle()) begin
          check_idle_fills();
          break;
        end
        @(posedge clk);
        continue;
      end
      step = steps[program_step];
      case (step.kind)
        STEP_TILE: begin
          start_tile(int'(step.value));
          send_queue.push_back(int'(step.value));
          program_step++;
        end
        STEP_BASE, STEP_ATTR: begin
          if (!u_tiles.idle()) begin
            @(posedge clk);
            continue;
          end
          if (step.kind == STEP_BASE)
            program_base(step.value[39:0]);
          else
            reg_write_value(REG_AXI_ATTR, step.value[31:0]);
          if (core_resets == resets_seen)
            program_step++;
        end
        default: program_step++;
      endcase
    end
  endtask

  task automatic restart_program();
    foreach (tile_done[t])
      if (!tile_probe[t]) begin
        tile_done[t] = 1'b0;
        progress[t]  = 0;
      end
    program_step = 0;
  endtask

  // ---------------------------------------------------------------- error report
  task automatic check_error_report(string what);
    bit [31:0] status;
    bit [31:0] error_status;
    bit [31:0] address_low;
    bit [31:0] address_high;
    bit        valid = expected_error_kind != 0;

    settle(50);
    reg_read_value(REG_ERROR_STATUS, error_status);
    reg_read_value(REG_ERROR_ADDR_LO, address_low);
    reg_read_value(REG_ERROR_ADDR_HI, address_high);
    reg_read_value(REG_STATUS, status);
    if (error_status !== {28'h0, 3'(expected_error_kind), valid})
      fail($sformatf("%s: ERROR_STATUS reads %08h, expected kind %0d valid %0d",
                     what, error_status, expected_error_kind, valid));
    if ({address_high, address_low} !== {24'h0, expected_error_address})
      fail($sformatf("%s: error address reads %02h_%08h, expected %010h",
                     what, address_high, address_low, expected_error_address));
    if (status[2] !== valid)
      fail($sformatf("%s: STATUS.ERROR reads %0d, expected %0d", what, status[2], valid));
    if (valid) begin
      clear_error();
      reg_read_value(REG_STATUS, status);
      if (status[2] !== 1'b0)
        fail($sformatf("%s: STATUS.ERROR still set after clearing", what));
    end
    note($sformatf("%s: ERROR_STATUS %08h, address %02h_%08h", what, error_status,
                   address_high, address_low));
  endtask

  task automatic expect_error(int kind, bit [39:0] address, string what);
    bit [31:0] error_status;
    bit [31:0] address_low;
    bit [31:0] address_high;
    settle(30);
    reg_read_value(REG_ERROR_STATUS, error_status);
    reg_read_value(REG_ERROR_ADDR_LO, address_low);
    reg_read_value(REG_ERROR_ADDR_HI, address_high);
    if (error_status !== {28'h0, 3'(kind), kind != 0})
      fail($sformatf("%s: ERROR_STATUS reads %08h, expected kind %0d", what, error_status, kind));
    if (kind != 0 && {address_high, address_low} !== {24'h0, address})
      fail($sformatf("%s: error address reads %02h_%08h, expected %010h",
                     what, address_high, address_low, address));
  endtask

  task automatic clear_error();
    reg_write_value(REG_ERROR_STATUS, 32'h1);
    expect_register(REG_ERROR_STATUS, 32'h0, "ERROR_STATUS after clearing");
    expect_register(REG_ERROR_ADDR_LO, 32'h0, "ERROR_ADDR_LO after clearing");
    expect_register(REG_ERROR_ADDR_HI, 32'h0, "ERROR_ADDR_HI after clearing");
  endtask

  // ---------------------------------------------------------------- counters
  typedef struct {
    longint triangles_low;
    longint triangles_high;
    longint ends_low;
    longint ends_high;
    longint fills_low;
    longint fills_high;
  } baseline_t;

  baseline_t baseline;

  function automatic void baseline_exact();
    baseline.triangles_low  = triangles_seen;
    baseline.triangles_high = triangles_seen;
    baseline.ends_low       = ends_seen;
    baseline.ends_high      = ends_seen;
    baseline.fills_low      = fills_seen;
    baseline.fills_high     = fills_seen;
  endfunction

  // A counter is sampled somewhere between the request and the acknowledge,
  // a few cycles after the handshakes it counts, so every comparison is a
  // range of the testbench's own counts.
  task automatic clear_counters(bit quiet);
    int slot = lagged_slot();
    baseline.triangles_low = triangles_history[slot];
    baseline.ends_low      = ends_history[slot];
    baseline.fills_low     = fills_history[slot];
    reg_write_value(REG_CTRL, 32'h2);
    baseline.triangles_high = triangles_seen;
    baseline.ends_high      = ends_seen;
    baseline.fills_high     = fills_seen;
    if (quiet && (baseline.triangles_low != baseline.triangles_high
                  || baseline.ends_low != baseline.ends_high
                  || baseline.fills_low != baseline.fills_high))
      fail("packets or fills moved during a counter clear made with no traffic");
  endtask

  task automatic check_counter(bit [7:0] address, string what);
    int        slot = lagged_slot();
    longint    low;
    longint    high;
    bit [31:0] value;

    case (address)
      REG_TRIANGLE_COUNT: low = triangles_history[slot] - baseline.triangles_high;
      REG_TILE_COUNT:     low = ends_history[slot]      - baseline.ends_high;
      default:            low = fills_history[slot]     - baseline.fills_high;
    endcase
    reg_read_value(address, value);
    case (address)
      REG_TRIANGLE_COUNT: high = triangles_seen - baseline.triangles_low;
      REG_TILE_COUNT:     high = ends_seen      - baseline.ends_low;
      default:            high = fills_seen     - baseline.fills_low;
    endcase
    if (low < 0)
      low = 0;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s: counter %02h reads %0d, the testbench counted %0d to %0d",
                     what, address, value, low, high));
  endtask

  // with nothing moving the counters match the testbench exactly
  task automatic check_counts_exact(string what);
    bit [31:0] value;
    settle(50);
    reg_read_value(REG_TILE_COUNT, value);
    if (value != ends_seen - baseline.ends_high)
      fail($sformatf("%s: TILE_COUNT reads %0d, %0d end packets were sent",
                     what, value, ends_seen - baseline.ends_high));
    reg_read_value(REG_TRIANGLE_COUNT, value);
    if (value != triangles_seen - baseline.triangles_high)
      fail($sformatf("%s: TRIANGLE_COUNT reads %0d, %0d triangle packets were sent",
                     what, value, triangles_seen - baseline.triangles_high));
    reg_read_value(REG_FILL_COUNT, value);
    if (value != fills_seen - baseline.fills_high)
      fail($sformatf("%s: FILL_COUNT reads %0d, %0d fills were issued",
                     what, value, fills_seen - baseline.fills_high));
    note($sformatf("%s: %0d tiles, %0d triangles, %0d fills", what, ends_seen - baseline.ends_high,
                   triangles_seen - baseline.triangles_high, fills_seen - baseline.fills_high));
  endtask

  task automatic check_counters(string what);
    check_counter(REG_TILE_COUNT, what);
    check_counter(REG_TRIANGLE_COUNT, what);
    check_counter(REG_FILL_COUNT, what);
  endtask

  // ---------------------------------------------------------------- core reset
  task automatic core_reset(int cycles, string why);
    int  reprobe[$];
    int  first_probe;

    foreach (tile_done[t])
      if (tile_probe[t] && !tile_done[t] && expected[t].size() > 0)
        reprobe.push_back(t);
    @(posedge clk);
    #(0.1ns + draw(900) * 1ps);
    rst_n = 1'b0;
    core_resets++;
    send_queue.delete();
    base_mirror = '0;
    attr_mirror = '0;
    note($sformatf("core reset asserted: %s", why));
    repeat (cycles) @(posedge clk);

    // counts restart with the registers
    triangles_seen = 0;
    ends_seen      = 0;
    fills_seen     = 0;
    baseline_exact();

    #(0.1ns + draw(900) * 1ps);
    rst_n = 1'b1;
    core_rise = $realtime;

    // a tile command in the first cycle after the reset
    first_probe = probe(PROBE_EMPTY);
    reset_probes.delete();
    reset_probes.push_back(first_probe);
    foreach (reprobe[i])
      reset_probes.push_back(reprobe[i]);
    foreach (reset_probes[i])
      send_queue.push_back(reset_probes[i]);
  endtask

  task automatic register_reset(realtime delay, int cycles);
    longint start;
    #(delay);
    rst_reg_n = 1'b0;
    start = triangles_seen;
    repeat (cycles) @(posedge clk_reg);
    #(1ns + draw(5000) * 1ps);
    rst_reg_n = 1'b1;
    reset_window_triangles = triangles_seen - start;
  endtask

  // ---------------------------------------------------------------- knobs per run
  task automatic configure(string name);
    case (name)
      "workload", "latency": begin
        latency_min = 4;
        latency_max = 4;
      end
      "random_a", "decoder_edges", "errors": begin
        latency_min        = 2;
        latency_max        = 40;
        rvalid_gap_percent = 10;
        interleave         = 1'b1;
        arready_mode       = READY_RANDOM;
        arready_percent    = 70;
        tri_ready_mode     = READY_RANDOM;
        tri_ready_percent  = 80;
        tile_gap_percent   = 20;
      end
      "random_b": begin
        exokay_percent     = 20;
        latency_min        = 1;
        latency_max        = 150;
        rvalid_gap_percent = 30;
        interleave         = 1'b1;
        arready_mode       = READY_RANDOM;
        arready_percent    = 40;
        tri_ready_mode     = READY_RANDOM;
        tri_ready_percent  = 50;
        tile_gap_percent   = 40;
      end
      "conflicts": begin
        latency_min        = 2;
        latency_max        = 12;
        rvalid_gap_percent = 5;
        interleave         = 1'b1;
        arready_mode       = READY_DROPS;
        arready_percent    = 10;
        tri_ready_mode     = READY_DROPS;
        tri_ready_percent  = 5;
      end
      "backpressure": begin
        latency_min        = 2;
        latency_max        = 30;
        rvalid_gap_percent = 10;
        interleave         = 1'b1;
        arready_mode       = READY_DROPS;
        arready_percent    = 30;
        tri_ready_mode     = READY_DROPS;
        tri_ready_percent  = 30;
        tile_gap_percent   = 10;
      end
      "registers", "resets": begin
        latency_min        = 2;
        latency_max        = 30;
        rvalid_gap_percent = 10;
        interleave         = 1'b1;
        arready_mode       = READY_RANDOM;
        arready_percent    = 80;
        tri_ready_mode     = READY_RANDOM;
        tri_ready_percent  = 85;
        tile_gap_percent   = 10;
      end
      default: fail($sformatf("no run is named %s", name));
    endcase
    hold_latency_beats = (name == "latency");
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    case_file = test_name;
    void'($value$plusargs("case=%s", case_file));
    run_seed = seed_from(test_name, 0);
    void'($value$plusargs("seed=%d", run_seed));
    random_state = scramble(run_seed ^ 32'h5bd1_e995);
    u_tiles.seed(scramble(run_seed ^ 32'h1111_1111));
    u_slave.seed(scramble(run_seed ^ 32'h2222_2222));
    u_sink.seed(scramble(run_seed ^ 32'h3333_3333));
    note($sformatf("run %s, case %s, seed %0d", test_name, case_file, run_seed));

    load_case(case_file);
    choose_probe_region();
    configure(test_name);
    if (failures != 0)
      finish_run();

    // power-up resets, released apart and off the clock edges
    #(97.3ns);
    rst_reg_n = 1'b1;
    repeat (24) @(posedge clk);
    #(0.31ns);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      "resets":       run_resets();
      "latency":      run_latency();
      default:        run_traffic();
    endcase
    finish_run();
  end

  // ================================================================ runs

  // ---------------------------------------------------------------- traffic
  task automatic run_traffic();
    run_program();
    check_error_report("end of case");
  endtask

  // ---------------------------------------------------------------- workload
  task automatic run_workload();
    bit [31:0] id;
    run_program();
    reg_read_value(REG_ID, id);
    u_scoreboard.print_figure("strip", "strip");
    u_scoreboard.print_figure("list", "list");
    $display("FIGURE lanes %0d", id[7:0]);
    check_error_report("end of case");
  endtask

  // ---------------------------------------------------------------- latency
  task automatic run_latency();
    if (latency_beat.num() == 0)
      fail("the latency case holds no L line");
    run_program();
    check_error_report("end of case");
  endtask

  // ---------------------------------------------------------------- backpressure
  // Setup drops tri_ready for single cycles throughout, and three times
  // holds it low for 100 cycles while packets are waiting.
  task automatic run_backpressure();
    longint total = 0;
    int     stalls = 0;

    foreach (expected[t])
      total += expected[t].size();
    traffic_done = 1'b0;
    fork
      begin
        run_program();
        traffic_done = 1'b1;
      end
    join_none

    for (int stall = 1; stall <= 3; stall++) begin
      while (!traffic_done && !(packets_total >= total * stall / 4 && tri_valid === 1'b1))
        @(posedge clk);
      if (traffic_done)
        break;
      if (tri_ready_hold < 100)
        tri_ready_hold = 100;
      while (tri_ready_hold > 0)
        @(posedge clk);
      tri_ready_mode = READY_ALWAYS;
      settle(150);
      tri_ready_mode = READY_DROPS;
      stalls++;
    end
    if (stalls != 3)
      fail($sformatf("only %0d of 3 long tri_ready stalls happened before the traffic ended", stalls));
    while (!traffic_done)
      @(posedge clk);
    check_error_report("end of case");
  endtask

  // ---------------------------------------------------------------- registers
  // every byte address is decoded, so unaligned ones are unlisted too
  function automatic bit writable(int address);
    return address == REG_CTRL || address == REG_VERTEX_BASE_LO
           || address == REG_VERTEX_BASE_HI || address == REG_AXI_ATTR;
  endfunction

  task automatic registers_reset_values();
    for (int address = 0; address < 256; address++)
      expect_register(8'(address), (address == 0) ? ID_VALUE : 32'h0, "reset value");
  endtask

  task automatic registers_access_rules();
    bit [31:0] value;

    // read-only and unlisted addresses ignore writes
    for (int address = 0; address < 256; address++)
      if (!writable(address))
        reg_write_value(8'(address), 32'hffff_fffe ^ address);
    for (int address = 0; address < 256; address += 4)
      expect_register(8'(address), (address == 0) ? ID_VALUE : 32'h0,
                      "after writes to read-only and unlisted addresses");
    for (int address = 0; address < 256; address++)
      if (address % 4 != 0)
        expect_register(8'(address), 32'h0, "unaligned address after writes");

    // AXI_ATTR keeps its three fields
    reg_write_value(REG_AXI_ATTR, 32'hffff_ffff);
    expect_register(REG_AXI_ATTR, AXI_ATTR_MASK, "AXI_ATTR written with ones");
    reg_write_value(REG_AXI_ATTR, 32'h0000_05a5);
    expect_register(REG_AXI_ATTR, 32'h0000_0525, "AXI_ATTR written with 5a5");
    reg_write_value(REG_AXI_ATTR, 32'h0);
    expect_register(REG_AXI_ATTR, 32'h0, "AXI_ATTR cleared");

    // VERTEX_BASE: LO goes to the shadow, HI loads both
    reg_write_value(REG_VERTEX_BASE_LO, 32'hffff_ffff);
    expect_register(REG_VERTEX_BASE_LO, 32'h0, "VERTEX_BASE_LO after a LO write alone");
    expect_register(REG_VERTEX_BASE_HI, 32'h0, "VERTEX_BASE_HI after a LO write alone");
    reg_write_value(REG_VERTEX_BASE_HI, 32'hffff_ffff);
    expect_register(REG_VERTEX_BASE_LO, 32'hffff_ff00, "VERTEX_BASE_LO after the HI write");
    expect_register(REG_VERTEX_BASE_HI, 32'h0000_00ff, "VERTEX_BASE_HI after the HI write");
    reg_write_value(REG_VERTEX_BASE_LO, 32'h1234_5678);
    expect_register(REG_VERTEX_BASE_LO, 32'hffff_ff00, "VERTEX_BASE_LO after a second LO write");
    reg_write_value(REG_VERTEX_BASE_HI, 32'h0000_009a);
    expect_register(REG_VERTEX_BASE_LO, 32'h1234_5600, "VERTEX_BASE_LO after the second HI write");
    expect_register(REG_VERTEX_BASE_HI, 32'h0000_009a, "VERTEX_BASE_HI after the second HI write");
    program_base(40'h0);
    expect_register(REG_VERTEX_BASE_LO, 32'h0, "VERTEX_BASE_LO cleared");
    expect_register(REG_VERTEX_BASE_HI, 32'h0, "VERTEX_BASE_HI cleared");

    // CTRL: only two bits, CLEAR_COUNTERS reads 0
    reg_write_value(REG_CTRL, 32'hffff_fffc);
    expect_register(REG_CTRL, 32'h0, "CTRL written with its unused bits");
    reg_write_value(REG_CTRL, 32'h2);
    expect_register(REG_CTRL, 32'h0, "CTRL after CLEAR_COUNTERS");

    // invalidation with nothing in flight ends
    reg_write_value(REG_CTRL, 32'h1);
    wait_invalidation("invalidation while idle");
    expect_register(REG_STATUS, 32'h0, "STATUS while idle");
  endtask

  task automatic wait_invalidation(string what);
    bit [31:0] ctrl;
    bit [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      longint start = cycle;
      reg_read_value(REG_CTRL, ctrl);
      if (ctrl[0] == 1'b1)
        pending_seen = start;
      if (ctrl[0] == 1'b0) begin
        reg_read_value(REG_STATUS, status);
        if (status[1] !== 1'b0)
          fail($sformatf("%s: STATUS.INVALIDATING reads 1 after CTRL.INVALIDATE read 0", what));
        return;
      end
    end
    fail($sformatf("%s: CTRL.INVALIDATE still reads 1 after 400 polls", what));
  endtask

  task automatic registers_error_rules();
    int        tile;
    int        kind;
    int        second_kind;
    bit [39:0] address;
    bit [39:0] second_address;
    bit [31:0] status;
    int        tiles[$];

    // first error kept, RW1C
    tile = add_probe(PROBE_MALFORMED, kind, address);
    send_and_wait('{tile}, "malformed probe");
    expect_error(kind, address, "malformed record");
    expect_register(REG_STATUS, 32'h4, "STATUS with an error held");
    reg_write_value(REG_ERROR_STATUS, 32'h0);
    expect_error(kind, address, "ERROR_STATUS after writing 0");
    reg_write_value(REG_ERROR_STATUS, 32'hffff_fffe);
    expect_error(kind, address, "ERROR_STATUS after writing ones but bit 0");
    tile = add_probe(PROBE_SLVERR, second_kind, second_address);
    send_and_wait('{tile}, "SLVERR probe behind an error");
    expect_error(kind, address, "ERROR_STATUS keeps the first error");
    clear_error();
    expect_register(REG_STATUS, 32'h0, "STATUS after clearing the error");

    // every stream error kind on its own
    for (int i = 0; i < 3; i++) begin
      tile = add_probe((i == 0) ? PROBE_RAN_OUT : (i == 1) ? PROBE_SLVERR : PROBE_DECERR,
                       kind, address);
      send_and_wait('{tile}, "error probe");
      expect_error(kind, address, $sformatf("probe of error kind %0d", kind));
      clear_error();
    end

    // an empty list is no error
    tile = probe(PROBE_EMPTY);
    send_and_wait('{tile}, "empty probe");
    expect_error(0, '0, "empty list");
  endtask

  // The same tile is run twice, so the second run finds its blocks resident
  // when they fit the cache. After an invalidation the third run must fill
  // again. A tile whose second run still fills proves nothing and the next
  // tile is tried.
  task automatic registers_invalidation();
    bit [31:0] ctrl;
    bit [31:0] status;
    int        tried = 0;
    bit        proved = 1'b0;
    int        later;
    int        later_kind;
    bit [39:0] later_address;

    foreach (tile_command[t]) begin
      longint fills_before;
      longint second;
      int     first_copy;
      int     held;
      if (tile_probe[t] || proved || tried >= 6)
        continue;
      if (expected[t].size() < 2)
        continue;
      tried++;
      program_base(tile_base[t]);
      reg_write_value(REG_AXI_ATTR, {20'h0, tile_attr[t]});
      first_copy = copy_tile(t);
      send_and_wait('{first_copy}, "invalidation tile, first run");
      fills_before = fills_seen;
      held = copy_tile(t);
      send_and_wait('{held}, "invalidation tile, second run");
      second = fills_seen - fills_before;
      if (second != 0)
        continue;

      // invalidate while the tile cannot finish
      held = copy_tile(t);
      tri_ready_hold = 1000000;
      send_queue.push_back(held);
      while (accepted.size() == 0)
        @(posedge clk);
      settle(200);
      reg_write_value(REG_CTRL, 32'h1);
      later = add_probe(PROBE_MALFORMED, later_kind, later_address);
      send_queue.push_back(later);
      reg_read_value(REG_CTRL, ctrl);
      reg_read_value(REG_STATUS, status);
      if (ctrl[0] !== 1'b1 || status[1] !== 1'b1 || status[0] !== 1'b1)
        fail($sformatf("invalidation behind a stalled tile: CTRL %08h STATUS %08h, expected INVALIDATE, INVALIDATING and TILE_ACTIVE",
                       ctrl, status));
      settle(100);
      tri_ready_hold = 0;
      wait_invalidation("invalidation behind a stalled tile");
      wait_tiles('{held, later}, "tiles behind an invalidation");

      // a tile accepted after the write starts only once it is done
      if (!stream_request_cycle.exists(later_address) || stream_request_cycle[later_address] < pending_seen)
        fail($sformatf("tile accepted after CTRL.INVALIDATE read its list at cycle %0d, while the invalidation was pending at cycle %0d",
                       stream_request_cycle.exists(later_address) ? stream_request_cycle[later_address] : -1,
                       pending_seen));
      expect_error(later_kind, later_address, "probe behind an invalidation");
      clear_error();

      fills_before = fills_seen;
      held = copy_tile(t);
      send_and_wait('{held}, "invalidation tile, run after invalidation");
      if (fills_seen == fills_before)
        fail($sformatf("tile %0d filled nothing after CTRL.INVALIDATE, though its second run hit", t));
      proved = 1'b1;
    end
    if (!proved)
      fail($sformatf("no tile among %0d tried fits the cache, so invalidation was not checked", tried));
    program_base(40'h0);
    reg_write_value(REG_AXI_ATTR, 32'h0);
  endtask

  // CTRL.INVALIDATE written while the last triangle of a tile is in the
  // lookup. The tile's last beat holds only that triangle and END and is
  // released at a swept number of cycles around the write's request. Each
  // block of an invalidation or refill tile is filled exactly once from a
  // cold cache (its N line), so after every invalidation the next copy must
  // fill the same blocks as the run from a cold cache did.
  task automatic registers_invalidation_timing();
    int tiles[$];
    int refill[$];

    foreach (tile_phase[t])
      if (!tile_probe[t] && tile_phase[t] == "invalidation")
        tiles.push_back(t);
      else if (!tile_probe[t] && tile_phase[t] == "refill")
        refill.push_back(t);
    if (tiles.size() != 3 || refill.size() != 1)
      fail($sformatf("the case holds %0d invalidation and %0d refill tiles, expected 3 and 1",
                     tiles.size(), refill.size()));

    // every way of the cache, filled and invalidated twice
    foreach (refill[i]) begin
      bit [39:0] cold[$];
      cold_run(refill[i], cold);
      for (int round = 0; round < 2; round++) begin
        fill_log.delete();
        send_and_wait('{copy_tile(refill[i])}, "refill tile after an invalidation");
        check_refill(refill[i], cold, $sformatf("round %0d", round));
        reg_write_value(REG_CTRL, 32'h1);
        wait_invalidation("invalidation after a refill tile");
      end
    end

    foreach (tiles[i]) begin
      int        tile      = tiles[i];
      bit [39:0] last_beat = {tile_command[tile][35:0], 4'h0}
                             + {24'h0, tile_command[tile][47:36] - 12'd1, 4'h0};
      bit [39:0] cold[$];
      int        copy;

      cold_run(tile, cold);
      for (int offset = 0; offset <= 32; offset++) begin
        bit [31:0] rdata;
        bit        cut;
        longint    start;

        copy = copy_tile(tile);
        fill_log.delete();
        held_beat         = last_beat;
        held_beat_release = 64'h7fff_ffff_ffff_ffff;
        send_queue.push_back(copy);
        start = cycle;
        while (progress[copy] < expected[copy].size() - 2 && cycle - start < 20000)
          @(posedge clk);
        settle(30);

        // the request rises at the second clk_reg edge from here
        u_register.acquire();
        @(posedge clk_reg);
        fork
          u_register.transfer(1'b1, REG_CTRL, 32'h1, rdata, cut);
          begin
            repeat (offset) @(posedge clk);
            held_beat_release = cycle + 1;
          end
        join
        u_register.release_port();
        wait_tiles('{copy}, "timed invalidation tile");
        wait_invalidation($sformatf("invalidation timed %0d cycles after the beat hold", offset));
        held_beat = '1;
        check_refill(tile, cold, $sformatf("offset %0d", offset));
      end

      // the last invalidation emptied the cache as well
      fill_log.delete();
      send_and_wait('{copy_tile(tile)}, "timed invalidation tile, run after the sweep");
      check_refill(tile, cold, "after the sweep");
    end
    program_base(40'h0);
    reg_write_value(REG_AXI_ATTR, 32'h0);
  endtask

  // Runs a copy of the tile between two invalidations and returns its fills.
  task automatic cold_run(int tile, output bit [39:0] cold[$]);
    program_base(tile_base[tile]);
    reg_write_value(REG_AXI_ATTR, {20'h0, tile_attr[tile]});
    reg_write_value(REG_CTRL, 32'h1);
    wait_invalidation("invalidation before a cold run");
    fill_log.delete();
    send_and_wait('{copy_tile(tile)}, "cold run");
    cold = fill_log;
    cold.sort();
    for (int k = 1; k < cold.size(); k++)
      if (cold[k] == cold[k - 1])
        fail($sformatf("tile %0d filled block %010h twice from a cold cache", tile, cold[k]));
    if (!fills_exact.exists(tile) || cold.size() != fills_exact[tile])
      fail($sformatf("tile %0d made %0d fills from a cold cache, expected %0d", tile, cold.size(),
                     fills_exact.exists(tile) ? fills_exact[tile] : -1));
    reg_write_value(REG_CTRL, 32'h1);
    wait_invalidation("invalidation after a cold run");
  endtask

  function automatic void check_refill(int tile, bit [39:0] cold[$], string what);
    bit [39:0] seen[$] = fill_log;
    seen.sort();
    if (seen != cold)
      fail($sformatf("tile %0d %s: %0d fills after an invalidation, %0d from a cold cache (first %010h, cold %010h)",
                     tile, what, seen.size(), cold.size(), (seen.size() > 0) ? seen[0] : '0,
                     (cold.size() > 0) ? cold[0] : '0));
  endfunction

  // The mirrors change only under the port's ownership, so they are read
  // while it is held.
  task automatic locked_check(bit [7:0] address, string what);
    bit [31:0] rdata;
    bit [31:0] value;
    bit        cut;
    u_register.acquire();
    u_register.transfer(1'b0, address, 32'h0, rdata, cut);
    case (address)
      REG_VERTEX_BASE_LO: value = {base_mirror[31:8], 8'h0};
      REG_VERTEX_BASE_HI: value = {24'h0, base_mirror[39:32]};
      default:            value = {20'h0, attr_mirror};
    endcase
    u_register.release_port();
    if (rdata !== value)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, rdata, value));
  endtask

  // Random accesses while the case runs: every value read is checked against
  // what the testbench knows at that moment.
  task automatic registers_alongside();
    bit [31:0] value;
    int        slot;
    int        open_before;
    longint    ends_before;
    longint    accepts_before;
    bit        cleared      = 1'b0;
    bit        invalidated  = 1'b0;

    while (!traffic_done) begin
      case (draw(9))
        0: expect_register(REG_ID, ID_VALUE, "ID during traffic");
        1: locked_check(REG_VERTEX_BASE_LO, "VERTEX_BASE_LO during traffic");
        2: begin
          // a LO write alone must not reach the active base
          u_register.acquire();
          begin
            bit [31:0] rdata;
            bit        cut;
            u_register.transfer(1'b1, REG_VERTEX_BASE_LO, 32'hdead_be00 ^ (draw(256) << 8), rdata, cut);
            u_register.transfer(1'b0, REG_VERTEX_BASE_LO, 32'h0, rdata, cut);
            if (rdata !== {base_mirror[31:8], 8'h0})
              fail($sformatf("VERTEX_BASE_LO reads %08h after a LO write alone, active %08h",
                             rdata, {base_mirror[31:8], 8'h0}));
            u_register.transfer(1'b0, REG_VERTEX_BASE_HI, 32'h0, rdata, cut);
            if (rdata !== {24'h0, base_mirror[39:32]})
              fail($sformatf("VERTEX_BASE_HI reads %08h during traffic, active %02h",
                             rdata, base_mirror[39:32]));
          end
          u_register.release_port();
        end
        3: locked_check(REG_AXI_ATTR, "AXI_ATTR during traffic");
        4, 5: check_counters("counters during traffic");
        6: begin
          slot           = lagged_slot();
          open_before    = open_history[slot];
          ends_before    = ends_history[slot];
          accepts_before = accepts_history[slot];
          reg_read_value(REG_STATUS, value);
          if (open_before > 0 && ends_seen - ends_before < open_before && value[0] !== 1'b1)
            fail($sformatf("STATUS %08h: TILE_ACTIVE low while tile %0d was open throughout",
                           value, accepted.size() > 0 ? accepted[0] : -1));
          if (open_before == 0 && accepts_total == accepts_before && value[0] !== 1'b0)
            fail($sformatf("STATUS %08h: TILE_ACTIVE high while no tile was open", value));
          if (!invalidated && value[1] !== 1'b0)
            fail($sformatf("STATUS %08h: INVALIDATING with no invalidation asked for", value));
        end
        7: reg_write_value(8'h40 + 8'(draw(48) * 4), 32'hffff_ffff);
        default: begin
          reg_write_value(REG_ERROR_STATUS, 32'h0);
          expect_register(8'hfc, 32'h0, "unlisted address during traffic");
        end
      endcase
      alongside++;

      // one counter clear and one invalidation early in the traffic
      if (alongside == 4) begin
        clear_counters(1'b0);
        cleared = 1'b1;
      end
      if (alongside == 8) begin
        reg_write_value(REG_CTRL, 32'h1);
        wait_invalidation("invalidation during traffic");
        invalidated = 1'b1;
      end
    end
    if (!cleared || !invalidated)
      fail($sformatf("traffic ended after %0d register accesses, before the counter clear and the invalidation",
                     alongside));
    note($sformatf("%0d register accesses made alongside traffic", alongside));
  endtask

  task automatic run_registers();
    int tiles[$];
    int last;

    note("registers: reset values");
    registers_reset_values();
    note("registers: access rules");
    registers_access_rules();
    note("registers: error status");
    registers_error_rules();
    note("registers: invalidation");
    clear_counters(1'b1);
    registers_invalidation();
    note("registers: invalidation against the last triangle of a tile");
    registers_invalidation_timing();
    check_counts_exact("counts over the invalidation runs");
    note("registers: case traffic with accesses alongside");

    // exact counts from a clear with nothing moving
    clear_counters(1'b1);
    check_counters("counters after a clear");

    // case traffic with accesses alongside
    traffic_done = 1'b0;
    fork
      begin
        int rounds = 0;
        run_program();
        while (alongside < 40 && rounds < 10) begin
          restart_program();
          run_program();
          rounds++;
        end
        traffic_done = 1'b1;
      end
    join_none
    registers_alongside();
    settle(50);
    check_counters("counters after traffic");
    check_error_report("end of case");

    // exact counts again over copies of the last tiles
    note("registers: exact counts");
    clear_counters(1'b1);
    last = -1;
    foreach (tile_command[t])
      if (!tile_probe[t])
        last = t;
    for (int t = last; t >= 0 && tiles.size() < 6; t--)
      if (!tile_probe[t] && tile_base[t] == base_mirror && tile_attr[t] == attr_mirror)
        tiles.push_front(copy_tile(t));
    if (tiles.size() == 0)
      fail("no tile of the case runs with the final VERTEX_BASE and AXI_ATTR, so counts are not exact");
    send_and_wait(tiles, "tiles for the exact counts");
    check_counts_exact("counts over copies of the last tiles");
  endtask

  // ---------------------------------------------------------------- resets

  task automatic wait_phase(int phase, int extra);
    longint start = cycle;
    while (u_register.phase != phase) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("register access never reached phase %0d", phase));
        return;
      end
    end
    for (int i = 0; i < extra; i++) begin
      @(posedge clk_reg);
      if (u_register.phase != phase)
        break;
    end
    #(draw(4000) * 1ps);
  endtask

  // A core reset in mid-traffic. A register access started during the reset
  // must wait for its end, and the first cycle after it carries both a tile
  // command and a register access.
  task automatic resets_core_event(string why);
    bit [31:0] value;
    fork
      core_reset(40 + draw(20), why);
      begin
        repeat (5) @(posedge clk);
        u_register.setup_cycles = 0;
        reg_read_value(REG_STATUS, value);
        if (u_register.ack_time < core_rise)
          fail($sformatf("register access started during the core reset was acknowledged at %0t, before the reset ended at %0t",
                         u_register.ack_time, core_rise));
      end
    join
    expect_register(REG_ID, ID_VALUE, "first access after the core reset");
    check_counters("counters after a core reset");
  endtask

  // rst_reg_n alone in mid-traffic, cutting an access at the given phase.
  // Access kinds cut by the reset: 0 none, 1 read ID, 2 read TRIANGLE_COUNT,
  // 3 write an unlisted address, 4 CLEAR_COUNTERS.
  task automatic resets_register_event(int phase, int kind);
    bit [31:0] rdata;
    bit        cut;
    int        slot;
    bit [31:0] value;
    baseline_t window;
    longint    sample;
    bit        kept;
    bit        cleared;
    bit        consistent;

    u_register.setup_cycles = 2;
    u_register.hold_cycles  = 2;
    slot = lagged_slot();
    window.triangles_low = triangles_history[slot];
    window.ends_low      = ends_history[slot];
    window.fills_low     = fills_history[slot];
    u_register.acquire();
    if (kind == 0) begin
      register_reset(draw(10000) * 1ps, 8 + draw(4));
      cut = 1'b1;
    end else begin
      fork
        case (kind)
          1: u_register.transfer(1'b0, REG_ID, 32'h0, rdata, cut);
          2: u_register.transfer(1'b0, REG_TRIANGLE_COUNT, 32'h0, rdata, cut);
          3: u_register.transfer(1'b1, 8'hf0, 32'hffff_ffff, rdata, cut);
          default: u_register.transfer(1'b1, REG_CTRL, 32'h2, rdata, cut);
        endcase
        begin
          wait_phase(phase, draw(2));
          register_reset(0, 8 + draw(4));
        end
      join
    end
    u_register.release_port();
    if (!cut && phase != PHASE_RELEASE)
      fail($sformatf("access of kind %0d was not cut by rst_reg_n at phase %0d", kind, phase));
    if (kind == 1 && phase >= PHASE_ACKED && rdata !== ID_VALUE)
      fail($sformatf("ID read acknowledged before rst_reg_n returned %08h", rdata));

    // first access right after the reset
    u_register.setup_cycles = 0;
    expect_register(REG_ID, ID_VALUE, "first access after rst_reg_n");

    // A cut clear is done at most once, inside the reset window. One cut
    // before reg_req rose is never done, one acknowledged is done, and one
    // cut with the request raised may be either. The low bounds are taken
    // before the read, because the history ring is shorter than an access.
    if (kind == 4) begin
      window.triangles_high = triangles_seen;
      window.ends_high      = ends_seen;
      window.fills_high     = fills_seen;
      settle(20);
      sample = triangles_history[lagged_slot()];
      reg_read_value(REG_TRIANGLE_COUNT, value);
      kept    = triangles_fit(value, baseline, sample);
      cleared = triangles_fit(value, window, sample);
      note($sformatf("CLEAR_COUNTERS cut at phase %0d: TRIANGLE_COUNT %0d, %0d to %0d if kept, %0d to %0d if cleared, %0d triangle packets during the reset",
                     phase, value, sample - baseline.triangles_high, triangles_seen - baseline.triangles_low,
                     sample - window.triangles_high, triangles_seen - window.triangles_low,
                     reset_window_triangles));
      if (phase == PHASE_SETUP)
        consistent = kept;
      else if (phase >= PHASE_ACKED)
        consistent = cleared;
      else
        consistent = kept || cleared;

      // count on from the value read, so that one fault is reported once
      if (!consistent) begin
        fail($sformatf("TRIANGLE_COUNT reads %0d after a CLEAR_COUNTERS cut at phase %0d (%s)", value, phase,
                       (phase == PHASE_SETUP) ? "must be kept" : (phase >= PHASE_ACKED) ? "must be cleared" : "either"));
        baseline.triangles_low  = sample - value;
        baseline.triangles_high = triangles_seen - value;
      end else if (cleared && (phase >= PHASE_ACKED || !kept))
        baseline = window;
      else if (cleared && phase == PHASE_REQUEST)
        baseline = widen(baseline, window);
    end
    check_counters("counters after rst_reg_n");
  endtask

  function automatic bit triangles_fit(bit [31:0] value, baseline_t clear, longint sample);
    longint low  = sample - clear.triangles_high;
    longint high = triangles_seen - clear.triangles_low;
    if (low < 0)
      low = 0;
    return longint'(value) >= low && longint'(value) <= high;
  endfunction

  function automatic baseline_t widen(baseline_t one, baseline_t two);
    baseline_t both;
    both.triangles_low  = (one.triangles_low  < two.triangles_low)  ? one.triangles_low  : two.triangles_low;
    both.triangles_high = (one.triangles_high > two.triangles_high) ? one.triangles_high : two.triangles_high;
    both.ends_low       = (one.ends_low       < two.ends_low)       ? one.ends_low       : two.ends_low;
    both.ends_high      = (one.ends_high      > two.ends_high)      ? one.ends_high      : two.ends_high;
    both.fills_low      = (one.fills_low      < two.fills_low)      ? one.fills_low      : two.fills_low;
    both.fills_high     = (one.fills_high     > two.fills_high)     ? one.fills_high     : two.fills_high;
    return both;
  endfunction

  function automatic bit burst_open(bit fill);
    return fill ? fill_burst_open : stream_burst_open;
  endfunction

  task automatic wait_burst(bit fill, output bit found);
    longint start = cycle;
    found = 1'b0;
    while (!traffic_done && !burst_open(fill) && cycle - start < 50000)
      @(posedge clk);
    found = burst_open(fill);
    if (!found)
      fail($sformatf("no %s burst in progress within %0d cycles", fill ? "fill" : "list", cycle - start));
  endtask

  task automatic resets_in_traffic();
    bit found;
    int core_events = 0;
    int register_events = 0;
    int rounds = 0;

    traffic_done = 1'b0;
    fork
      begin
        run_program();
        while (rounds < 40 && !events_done) begin
          restart_program();
          run_program();
          rounds++;
        end
        traffic_done = 1'b1;
      end
    join_none

    // a core reset mid-burst leaves the cache empty, so fills follow at once
    while (!traffic_done && (core_events < 4 || register_events < 18)) begin
      if (core_events < 4) begin
        wait_burst(1'b0, found);
        if (!found)
          break;
        resets_core_event("in the middle of a list burst");
        core_events++;
        wait_burst(1'b1, found);
        if (!found)
          break;
        resets_core_event("in the middle of a fill burst");
        core_events++;
      end
      for (int i = 0; i < 9 && !traffic_done; i++) begin
        if (register_events % 9 == 0)
          resets_register_event(0, 0);
        else
          resets_register_event(PHASE_SETUP + (register_events % 9 - 1) % 4,
                                1 + (register_events / 9) * 2 + (register_events % 9 - 1) / 4);
        register_events++;
      end
      settle(50 + draw(100));
    end
    events_done = 1'b1;
    if (core_events < 4 || register_events < 18)
      fail($sformatf("traffic ended after %0d core resets and %0d register-port resets",
                     core_events, register_events));
    while (!traffic_done)
      @(posedge clk);
    note($sformatf("%0d core resets and %0d register-port resets in traffic", core_events, register_events));
  endtask

  // A core reset at each phase of a write to AXI_ATTR. The write is followed
  // at once by a write to VERTEX_BASE_HI and a read of ID. A write whose
  // acknowledge came before the reset ended was done before it and is lost
  // with the registers, and it must never be done again.
  task automatic resets_core_phases();
    for (int phase = PHASE_SETUP; phase <= PHASE_RELEASE; phase++) begin
      for (int late = 0; late < 2; late++) begin
        bit [31:0] attr  = 32'h0000_0100 | (phase << 4) | late;
        bit [31:0] high  = 32'h0000_0030 + phase * 2 + late;
        bit [31:0] rdata;
        bit        cut;
        realtime   first_ack;
        bit [31:0] expected_attr;

        u_register.setup_cycles = 2;
        u_register.hold_cycles  = 2;
        u_register.acquire();
        fork
          begin
            u_register.transfer(1'b1, REG_AXI_ATTR, attr, rdata, cut);
            first_ack = u_register.ack_time;
            u_register.transfer(1'b1, REG_VERTEX_BASE_HI, high, rdata, cut);
            u_register.transfer(1'b0, REG_ID, 32'h0, rdata, cut);
            if (rdata !== ID_VALUE)
              fail($sformatf("ID read behind a core reset at phase %0d returned %08h", phase, rdata));
          end
          begin
            wait_phase(phase, late);
            core_reset(100, $sformatf("at register phase %0d", phase));
          end
        join
        u_register.release_port();
        wait_tiles(reset_probes, "tile command after a core reset");

        expected_attr = (first_ack < core_rise) ? 32'h0 : (attr & AXI_ATTR_MASK);
        expect_register(REG_AXI_ATTR, expected_attr,
                        $sformatf("AXI_ATTR after a core reset at phase %0d%s", phase, late ? ", late" : ""));
        expect_register(REG_VERTEX_BASE_HI, high & 32'hff,
                        $sformatf("VERTEX_BASE_HI written behind a core reset at phase %0d", phase));
        expect_register(REG_VERTEX_BASE_LO, 32'h0,
                        $sformatf("VERTEX_BASE_LO after a core reset at phase %0d", phase));
        program_base(40'h0);
        reg_write_value(REG_AXI_ATTR, 32'h0);
      end
    end
  endtask

  // rst_reg_n at each phase of a write with nothing else moving. A write
  // cut before its request rose is never done, one acknowledged is done, and
  // none is done twice.
  task automatic resets_register_phases();
    for (int phase = PHASE_SETUP; phase <= PHASE_RELEASE; phase++) begin
      bit [31:0] rdata;
      bit [31:0] value;
      bit        cut;
      int        first;
      int        second;
      int        kind_one;
      int        kind_two;
      bit [39:0] address_one;
      bit [39:0] address_two;
      bit        done_once = (phase >= PHASE_ACKED);
      bit        maybe     = (phase == PHASE_REQUEST);

      u_register.setup_cycles = 2;
      u_register.hold_cycles  = 2;

      // AXI_ATTR
      reg_write_value(REG_AXI_ATTR, 32'h0000_0a11);
      cut_write(REG_AXI_ATTR, 32'h0000_0322, phase);
      reg_read_value(REG_AXI_ATTR, value);
      if (!(value == (done_once ? 32'h322 : 32'ha11) || (maybe && value == 32'h322)))
        fail($sformatf("AXI_ATTR reads %08h after a write cut at phase %0d", value, phase));
      attr_mirror = value[11:0];

      // VERTEX_BASE_HI loads the shadow with it
      program_base(40'h11_2222_3300);
      reg_write_value(REG_VERTEX_BASE_LO, 32'h4444_5500);
      cut_write(REG_VERTEX_BASE_HI, 32'h0000_0066, phase);
      reg_read_value(REG_VERTEX_BASE_HI, value);
      reg_read_value(REG_VERTEX_BASE_LO, rdata);
      if (!(({value[7:0], rdata} == (done_once ? 40'h66_4444_5500 : 40'h11_2222_3300))
            || (maybe && {value[7:0], rdata} == 40'h66_4444_5500)))
        fail($sformatf("VERTEX_BASE reads %02h_%08h after a HI write cut at phase %0d",
                       value[7:0], rdata, phase));
      program_base(40'h0);
      reg_write_value(REG_AXI_ATTR, 32'h0);

      // ERROR_STATUS clear, with a second error behind it
      first = add_probe(PROBE_MALFORMED, kind_one, address_one);
      send_and_wait('{first}, "error before a cut clear");
      expect_error(kind_one, address_one, "error before a cut clear");
      cut_write(REG_ERROR_STATUS, 32'h1, phase);
      settle(60);
      second = add_probe(PROBE_RAN_OUT, kind_two, address_two);
      send_and_wait('{second}, "error after a cut clear");
      settle(30);
      reg_read_value(REG_ERROR_STATUS, value);
      if (!(value == (done_once ? {28'h0, 3'(kind_two), 1'b1} : {28'h0, 3'(kind_one), 1'b1})
            || (maybe && value == {28'h0, 3'(kind_two), 1'b1})))
        fail($sformatf("ERROR_STATUS reads %08h after a clear cut at phase %0d (first error kind %0d, second %0d)",
                       value, phase, kind_one, kind_two));
      clear_error();

      // CLEAR_COUNTERS, counted on empty tiles
      begin
        int tiles[$];
        longint count_before;
        bit [31:0] count;
        clear_counters(1'b1);
        for (int i = 0; i < 3; i++)
          tiles.push_back(probe(PROBE_EMPTY));
        send_and_wait(tiles, "tiles before a cut clear");
        settle(20);
        count_before = ends_seen - baseline.ends_high;
        cut_write(REG_CTRL, 32'h2, phase);
        settle(60);
        tiles.delete();
        for (int i = 0; i < 2; i++)
          tiles.push_back(probe(PROBE_EMPTY));
        send_and_wait(tiles, "tiles after a cut clear");
        settle(20);
        reg_read_value(REG_TILE_COUNT, count);
        if (!(count == (done_once ? 2 : count_before + 2) || (maybe && count == 2)))
          fail($sformatf("TILE_COUNT reads %0d after a CLEAR_COUNTERS cut at phase %0d, expected %0d or 2",
                         count, phase, count_before + 2));
      end
    end
  endtask

  task automatic cut_write(bit [7:0] address, bit [31:0] data, int phase);
    bit [31:0] rdata;
    bit        cut;
    u_register.acquire();
    fork
      u_register.transfer(1'b1, address, data, rdata, cut);
      begin
        wait_phase(phase, draw(2));
        register_reset(0, 8);
      end
    join
    u_register.release_port();
    if (!cut && phase != PHASE_RELEASE)
      fail($sformatf("write to %02h was not cut at phase %0d", address, phase));
    u_register.setup_cycles = 0;
    expect_register(REG_ID, ID_VALUE, "first access after rst_reg_n");
    u_register.setup_cycles = 2;
  endtask

  task automatic run_resets();
    resets_in_traffic();
    if (expected_error_kind == 0 || core_resets == 0)
      check_error_report("end of case");
    else
      note("the case's error report was lost with a core reset and is not checked");
    clear_error();
    note("resets: core reset at each phase of a register access");
    resets_core_phases();
    note("resets: register-port reset at each phase of a write");
    resets_register_phases();
    u_register.setup_cycles = 0;
    u_register.hold_cycles  = 0;
  endtask

endmodule
