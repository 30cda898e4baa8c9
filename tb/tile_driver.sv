// ----------------------------------------------------------------------------
// tile_driver.sv : tile command source with random gaps
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tile_driver
  import gardiner_pa_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        tile_cmd_valid,
  input  logic        tile_cmd_ready,
  output logic [63:0] tile_cmd_data
);

  bit [31:0] random_state = 32'h1357_9bdf;
  int        presented    = -1;
  bit        valid_q      = 1'b0;
  bit        fresh        = 1'b1;

  // The scheduler side is reset with the core, so the command is withdrawn
  // as soon as rst_n falls and no transfer can complete during the reset.
  assign tile_cmd_valid = valid_q && rst_n;

  function automatic bit take_gap();
    random_state = scramble(random_state);
    return (random_state % 100) < tile_gap_percent;
  endfunction

  initial tile_cmd_data = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      presented  = -1;
      fresh      = 1'b1;
    end else begin

      // handshake
      if (valid_q && tile_cmd_ready) begin
        accepted.push_back(presented);
        presented = -1;
      end

      // next command, never held back in the first cycle after a reset
      if (presented < 0 && send_queue.size() > 0 && (fresh || !take_gap())) begin
        presented      = send_queue.pop_front();
        tile_cmd_data <= tile_command[presented];
        valid_q       <= 1'b1;
      end else if (presented < 0) begin
        valid_q       <= 1'b0;
      end
      fresh = 1'b0;
    end
  end

  function automatic bit idle();
    return presented < 0 && send_queue.size() == 0;
  endfunction

  function automatic void seed(bit [31:0] value);
    random_state = value;
  endfunction

endmodule
