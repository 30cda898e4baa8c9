// ----------------------------------------------------------------------------
// triangle_sink.sv : triangle setup side of the packet port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module triangle_sink
  import gardiner_pa_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic tri_ready
);

  bit [31:0] random_state = 32'h0bad_cafe;
  bit        ready_q      = 1'b0;

  // setup is reset with the core and takes nothing while rst_n is low
  assign tri_ready = ready_q && rst_n;

  function automatic int unsigned draw(int unsigned range);
    random_state = scramble(random_state);
    return random_state % range;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else if (tri_ready_hold > 0) begin
      tri_ready_hold--;
      ready_q <= 1'b0;
    end else begin
      case (tri_ready_mode)
        READY_RANDOM: ready_q <= draw(100) < tri_ready_percent;
        READY_DROPS:  ready_q <= !ready_q || draw(100) >= tri_ready_percent;
        default:      ready_q <= 1'b1;
      endcase
    end
  end

  function automatic void seed(bit [31:0] value);
    random_state = value;
  endfunction

endmodule
