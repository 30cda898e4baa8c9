// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS      = 10.0;
  localparam int  PATTERN_LENGTH = 192;
  localparam int  SEGMENT        = 128;
  localparam int  REPORT_LIMIT   = 4;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN_LENGTH;

  // ---------------------------------------------------------------- ports
  logic         clk            = 1'b0;
  logic         clk_reg        = 1'b0;
  logic         rst_n          = 1'b1;
  logic         rst_reg_n      = 1'b1;
  logic         scan_en        = 1'b1;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;
  logic         tile_cmd_valid = 1'b0;
  logic         tile_cmd_ready;
  logic [63:0]  tile_cmd_data  = '0;
  logic         tri_valid;
  logic         tri_ready      = 1'b1;
  logic [415:0] tri_data;
  logic         axi_arvalid;
  logic         axi_arready    = 1'b0;
  logic [1:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid     = 1'b0;
  logic         axi_rready;
  logic [1:0]   axi_rid        = '0;
  logic [127:0] axi_rdata      = '0;
  logic [1:0]   axi_rresp      = '0;
  logic         axi_rlast      = 1'b0;
  logic         reg_req        = 1'b0;
  logic         reg_ack;
  logic         reg_write      = 1'b0;
  logic [7:0]   reg_addr       = '0;
  logic [31:0]  reg_wdata      = '0;
  logic [31:0]  reg_rdata;

  gardiner_pa dut (.*);

  // ---------------------------------------------------------------- patterns
  // Every chain gets its own stream of alternating bits, a walking one, a
  // walking zero and pseudo-random bits. Alternating bits alone would pass a
  // chain that lost one flop, since the lost shift and the lost inversion
  // cancel.
  logic [CHAINS-1:0] stream [CYCLES];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04C1_1DB7 : 32'h0);
  endfunction

  task automatic build_streams();
    logic [31:0] lfsr [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1D87_2B41 ^ (32'h0101_0101 * (chain + 1));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int place = cycle % SEGMENT;
      int round = cycle / SEGMENT;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (place < 32)
          stream[cycle][chain] = (cycle + chain) % 2;
        else if (place < 64)
          stream[cycle][chain] = (place - 32) == (chain * 5 + round) % 32;
        else if (place < 96)
          stream[cycle][chain] = (place - 64) != (chain * 7 + round + 3) % 32;
        else
          stream[cycle][chain] = lfsr[chain][31];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
    end
  endtask

  // ---------------------------------------------------------------- shift and compare
  // After n shifts a chain of length L shows the bit entered at shift n - L,
  // complemented when the chain inverts an odd number of times.
  int compared   [CHAINS];
  int mismatches [CHAINS];

  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (cycle < CHAIN_LENGTH[chain])
        continue;
      expected = stream[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORT_LIMIT)
          $display("chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
      end
    end
  endtask

  initial begin
    automatic int failed = 0;
    build_streams();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS * 0.25ns);
      if (cycle == 0)
        $display("scan_out before the first shift: %b", scan_out);
      compare(cycle);
      scan_in = stream[cycle];
      #(PERIOD_NS * 0.25ns);
      clk     = 1'b1;
      clk_reg = 1'b1;
      #(PERIOD_NS * 0.5ns);
      clk     = 1'b0;
      clk_reg = 1'b0;
    end
    #(PERIOD_NS * 0.25ns);
    compare(CYCLES);

    // ---------------------------------------------------------------- results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("pass  chain %0d: %0d flops, %0d bits compared", chain, CHAIN_LENGTH[chain], compared[chain]);
      end else begin
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
                 mismatches[chain], compared[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
