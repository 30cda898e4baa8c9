// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : behavioural model of the two-port macro
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic [63:0] written_word;
  logic        write_hits_read;

  // masked write
  assign written_word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written_word;
    end
  end

  // A read of the word written in the same cycle returns the new data.
  assign write_hits_read = wen_in && (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= write_hits_read ? written_word : memory[raddr_in];
    end
  end

endmodule
