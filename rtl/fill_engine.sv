// ----------------------------------------------------------------------------
// fill_engine.sv : vertex block fills in request order
// ----------------------------------------------------------------------------

module fill_engine
  import gardiner_pa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   fill_request_valid,
  output logic                   fill_request_ready,
  input  logic [5:0]             fill_request_slot,
  input  logic [BLOCK_BITS-1:0]  fill_request_block,

  output logic                   fill_ar_valid,
  input  logic                   fill_ar_ready,
  output logic [39:0]            fill_ar_addr,

  input  logic                   fill_r_valid,
  input  logic [127:0]           fill_r_data,
  input  logic [1:0]             fill_r_resp,
  input  logic                   fill_r_last,

  output logic                   fill_write_valid,
  output logic [2:0]             fill_write_bank,
  output logic [6:0]             fill_write_row,
  output logic [127:0]           fill_write_data,

  output logic                   fill_done_valid,
  output logic [5:0]             fill_done_slot,
  output logic                   fill_done_error,

  output logic                   fill_error_valid,
  output logic [2:0]             fill_error_kind,
  output logic [39:0]            fill_error_addr
);

  localparam int PTR_BITS = 4;

  // ---------------------------------------------------------------- fill table
  logic [FILLS-1:0][5:0]            fill_slot;
  logic [FILLS-1:0][BLOCK_BITS-1:0] fill_block;
  logic [PTR_BITS-1:0]              request_ptr;
  logic [PTR_BITS-1:0]              address_ptr;
  logic [PTR_BITS-1:0]              data_ptr;
  logic [3:0]                       beat_index;
  logic                             error_seen;

  logic                             request_push;
  logic                             address_taken;
  logic                             fill_last;
  logic [PTR_BITS-1:0]              outstanding_next;

  assign request_push  = fill_request_valid & fill_request_ready;
  assign address_taken = fill_ar_valid & fill_ar_ready;
  assign fill_last     = fill_r_valid & fill_r_last;

  assign outstanding_next = request_ptr + PTR_BITS'(request_push) - data_ptr - PTR_BITS'(fill_last);

  always_ff @(posedge clk) begin
    if (request_push) begin
      fill_slot[request_ptr[PTR_BITS-2:0]]  <= fill_request_slot;
      fill_block[request_ptr[PTR_BITS-2:0]] <= fill_request_block;
    end
  end

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ptr        <= '0;
      address_ptr        <= '0;
      data_ptr           <= '0;
      beat_index         <= '0;
      error_seen         <= 1'b0;
      fill_request_ready <= 1'b0;
    end else begin
      request_ptr        <= request_ptr + PTR_BITS'(request_push);
      address_ptr        <= address_ptr + PTR_BITS'(address_taken);
      data_ptr           <= data_ptr + PTR_BITS'(fill_last);
      fill_request_ready <= (outstanding_next < PTR_BITS'(FILLS));
      if (fill_r_valid) begin
        beat_index <= fill_r_last ? 4'd0 : beat_index + 4'd1;
        error_seen <= !fill_r_last & (error_seen | fill_r_resp[1]);
      end
    end
  end

  // ---------------------------------------------------------------- read requests
  assign fill_ar_valid = (address_ptr != request_ptr);
  assign fill_ar_addr  = {fill_block[address_ptr[PTR_BITS-2:0]], 8'h00};

  // ---------------------------------------------------------------- bank writes
  logic [5:0] data_slot;

  assign data_slot        = fill_slot[data_ptr[PTR_BITS-2:0]];
  assign fill_write_valid = fill_r_valid;
  assign fill_write_bank  = beat_index[2:0];
  assign fill_write_row   = {data_slot, beat_index[3]};
  assign fill_write_data  = fill_r_data;

  // ---------------------------------------------------------------- completion and errors
  assign fill_done_valid  = fill_last;
  assign fill_done_slot   = data_slot;
  assign fill_done_error  = error_seen | fill_r_resp[1];

  assign fill_error_valid = fill_r_valid & fill_r_resp[1] & !error_seen;
  assign fill_error_kind  = fill_r_resp[0] ? 3'd4 : 3'd3;
  assign fill_error_addr  = {fill_block[data_ptr[PTR_BITS-2:0]], beat_index, 4'h0};

endmodule
