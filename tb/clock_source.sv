// ----------------------------------------------------------------------------
// clock_source.sv : free-running testbench clock
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clock_source #(
  parameter real   PERIOD_NS = 10.0,
  parameter real   START_NS  = 0.0,
  parameter string PLUSARG   = ""
) (
  output logic clk
);

  real period_ns = PERIOD_NS;

  initial begin
    clk = 1'b0;
    if (PLUSARG != "")
      void'($value$plusargs(PLUSARG, period_ns));
    if (period_ns <= 0.0) begin
      gardiner_pa_tb_pkg::fail($sformatf("clock period %f ns is not usable", period_ns));
      period_ns = PERIOD_NS;
    end
    #(START_NS * 1ns);
    forever begin
      clk = 1'b1;
      #(period_ns * 0.5ns);
      clk = 1'b0;
      #(period_ns * 0.5ns);
    end
  end

endmodule
