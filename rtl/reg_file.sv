// ----------------------------------------------------------------------------
// reg_file.sv : control and status registers, core side
// ----------------------------------------------------------------------------

module reg_file
  import gardiner_pa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic        scan_en,

  // from and to reg_port
  input  logic        port_request,
  input  logic        port_write,
  input  logic [7:0]  port_addr,
  input  logic [31:0] port_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // configuration
  output logic [39:8] vertex_base,
  output logic [11:0] axi_attr,
  output logic        invalidate_req,
  input  logic        invalidate_done,

  // events
  input  logic        tile_accepted,
  input  logic        packet_triangle,
  input  logic        packet_end,
  input  logic        fill_issued,

  // errors
  input  logic        stream_error_valid,
  input  logic [2:0]  stream_error_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] stream_error_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        fill_error_valid,
  input  logic [2:0]  fill_error_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] fill_error_addr
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CTRL           = 8'h04;
  localparam logic [7:0] ADDR_STATUS         = 8'h08;
  localparam logic [7:0] ADDR_VERTEX_BASE_LO = 8'h0C;
  localparam logic [7:0] ADDR_VERTEX_BASE_HI = 8'h10;
  localparam logic [7:0] ADDR_AXI_ATTR       = 8'h14;
  localparam logic [7:0] ADDR_ERROR_STATUS   = 8'h18;
  localparam logic [7:0] ADDR_ERROR_ADDR_LO  = 8'h1C;
  localparam logic [7:0] ADDR_ERROR_ADDR_HI  = 8'h20;
  localparam logic [7:0] ADDR_TILE_COUNT     = 8'h24;
  localparam logic [7:0] ADDR_TRIANGLE_COUNT = 8'h28;
  localparam logic [7:0] ADDR_FILL_COUNT     = 8'h2C;

  localparam logic [31:0] ID_VALUE = {16'h4750, 8'h01, 8'(LANES)};

  // ---------------------------------------------------------------------------
  // Access handshake
  // ---------------------------------------------------------------------------

  // The acknowledge and read-data hold are reset by rst_reg_n alone, so a core
  // reset never runs an acknowledged access again. An access waits while either
  // reset is asserted. During rst_reg_n the acknowledge is held low while the
  // request level still takes clk_reg cycles to fall, so without that term a
  // write would be repeated every cycle.
  logic        request_seen;
  logic        ack_q;
  logic        access;
  logic        write_access;
  logic [31:0] read_value;
  logic [31:0] rdata_hold_q;
  logic        hold_clk;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (port_request),
    .q   (request_seen)
  );

  assign access       = request_seen && !ack_q && rst_n && rst_reg_n;
  assign write_access = access && port_write;

  always_ff @(posedge clk) begin
    if (!rst_reg_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!request_seen) begin
      ack_q <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (access || !rst_reg_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_reg_n || port_write) begin
      rdata_hold_q <= 32'd0;
    end else begin
      rdata_hold_q <= read_value;
    end
  end

  assign core_ack   = ack_q;
  assign core_rdata = rdata_hold_q;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic [31:8] base_shadow_q;
  logic [39:8] base_active_q;
  logic [10:0] attr_q;
  logic        config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_access || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      base_shadow_q <= '0;
      base_active_q <= '0;
      attr_q        <= '0;
    end else begin
      if (port_addr == ADDR_VERTEX_BASE_LO) begin
        base_shadow_q <= port_wdata[31:8];
      end
      if (port_addr == ADDR_VERTEX_BASE_HI) begin
        base_active_q <= {port_wdata[7:0], base_shadow_q};
      end
      if (port_addr == ADDR_AXI_ATTR) begin
        attr_q <= {port_wdata[11:8], port_wdata[6:0]};
      end
    end
  end

  assign vertex_base = base_active_q;
  assign axi_attr    = {attr_q[10:7], 1'b0, attr_q[6:0]};

  // ---------------------------------------------------------------------------
  // Invalidation request
  // ---------------------------------------------------------------------------

  logic invalidate_q;
  logic invalidate_write;
  logic clear_counters;

  assign invalidate_write = write_access && port_addr == ADDR_CTRL && port_wdata[0];
  assign clear_counters   = write_access && port_addr == ADDR_CTRL && port_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_q <= 1'b0;
    end else if (invalidate_write) begin
      invalidate_q <= 1'b1;
    end else if (invalidate_done) begin
      invalidate_q <= 1'b0;
    end
  end

  assign invalidate_req = invalidate_q;

  // ---------------------------------------------------------------------------
  // First error
  // ---------------------------------------------------------------------------

  logic        error_valid_q;
  logic [2:0]  error_kind_q;
  logic [39:4] error_addr_q;
  logic        error_clear;
  logic        error_capture;
  logic        error_clk;

  // a clear and a new error in one cycle keep the new error
  assign error_clear   = write_access && port_addr == ADDR_ERROR_STATUS && port_wdata[0];
  assign error_capture = (!error_valid_q || error_clear) && (stream_error_valid || fill_error_valid);

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_clear || error_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
      error_kind_q  <= 3'd0;
      error_addr_q  <= '0;
    end else if (error_capture) begin
      error_valid_q <= 1'b1;
      error_kind_q  <= stream_error_valid ? stream_error_kind : fill_error_kind;
      error_addr_q  <= stream_error_valid ? stream_error_addr[39:4] : fill_error_addr[39:4];
    end else begin
      error_valid_q <= 1'b0;
      error_kind_q  <= 3'd0;
      error_addr_q  <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [31:0] tile_count_q;
  logic [31:0] triangle_count_q;
  logic [31:0] fill_count_q;
  logic [7:0]  tiles_active_q;
  logic        tile_count_clk;
  logic        triangle_count_clk;
  logic        fill_count_clk;

  clock_gate u_tile_count_gate (
    .clk         (clk),
    .enable      (packet_end || clear_counters || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tile_count_clk)
  );

  clock_gate u_triangle_count_gate (
    .clk         (clk),
    .enable      (packet_triangle || clear_counters || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (triangle_count_clk)
  );

  clock_gate u_fill_count_gate (
    .clk         (clk),
    .enable      (fill_issued || clear_counters || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_count_clk)
  );

  // a clear beats an increment in the same cycle
  always_ff @(posedge tile_count_clk) begin
    if (!rst_n || clear_counters) begin
      tile_count_q <= 32'd0;
    end else begin
      tile_count_q <= tile_count_q + 32'd1;
    end
  end

  always_ff @(posedge triangle_count_clk) begin
    if (!rst_n || clear_counters) begin
      triangle_count_q <= 32'd0;
    end else begin
      triangle_count_q <= triangle_count_q + 32'd1;
    end
  end

  always_ff @(posedge fill_count_clk) begin
    if (!rst_n || clear_counters) begin
      fill_count_q <= 32'd0;
    end else begin
      fill_count_q <= fill_count_q + 32'd1;
    end
  end

  // tiles accepted whose end packet has not left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_active_q <= 8'd0;
    end else begin
      tiles_active_q <= tiles_active_q + {7'd0, tile_accepted} - {7'd0, packet_end};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (port_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = {31'd0, invalidate_q};
      ADDR_STATUS:         read_value = {29'd0, error_valid_q, invalidate_q, tiles_active_q != 8'd0};
      ADDR_VERTEX_BASE_LO: read_value = {base_active_q[31:8], 8'h00};
      ADDR_VERTEX_BASE_HI: read_value = {24'd0, base_active_q[39:32]};
      ADDR_AXI_ATTR:       read_value = {20'd0, axi_attr};
      ADDR_ERROR_STATUS:   read_value = {28'd0, error_kind_q, error_valid_q};
      ADDR_ERROR_ADDR_LO:  read_value = {error_addr_q[31:4], 4'h0};
      ADDR_ERROR_ADDR_HI:  read_value = {24'd0, error_addr_q[39:32]};
      ADDR_TILE_COUNT:     read_value = tile_count_q;
      ADDR_TRIANGLE_COUNT: read_value = triangle_count_q;
      ADDR_FILL_COUNT:     read_value = fill_count_q;
      default:             read_value = 32'd0;
    endcase
  end

endmodule
