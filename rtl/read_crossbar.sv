// ----------------------------------------------------------------------------
// read_crossbar.sv : lane select of vertex read data
// ----------------------------------------------------------------------------

module read_crossbar
  import gardiner_pa_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,

  input  logic [LANES-1:0]                       select_valid,
  input  logic [LANES-1:0][1:0][VERTEX_BITS-1:0] channel_data,

  output logic [LANES-1:0][VERTEX_BITS-1:0]      lane_data
);

  // ---------------------------------------------------------------- lane registers
  for (genvar v = 0; v < LANES; v++) begin : g_lane
    logic                   lane_clk;
    logic [VERTEX_BITS-1:0] lane_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (select_valid[v]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= channel_data[v][0] | channel_data[v][1];
    end

    assign lane_data[v] = lane_q;
  end

endmodule
