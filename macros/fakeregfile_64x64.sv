// ----------------------------------------------------------------------------
// fakeregfile_64x64.sv : behavioural model of the 64x64 register file
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic [63:0] written_word;

  assign written_word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written_word;
    end
  end

  // A read of the address written in the same cycle returns the new word,
  // which assumes wclk and rclk are the same clock.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= written_word;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
