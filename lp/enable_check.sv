// ----------------------------------------------------------------------------
// enable_check.sv : every macro enable finds its clock gate open
// ----------------------------------------------------------------------------

module enable_check;

  localparam int BANKS = 8;
  localparam int GATES = BANKS + 4;

  longint edges;
  longint misses [GATES];
  longint opened [GATES];
  longint enabled [GATES];

  logic [GATES-1:0] macro_enable;
  logic [GATES-1:0] gate_enable;

  initial begin
    edges = 0;
    for (int g = 0; g < GATES; g++) begin
      misses[g]  = 0;
      opened[g]  = 0;
      enabled[g] = 0;
    end
  end

  // ---------------------------------------------------------------- enables by gate
  // Gates 0 to 7 are the banks', then the ring's write and read gates and the
  // queue's write and read gates.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign macro_enable[k] = gardiner_pa_tb.dut.u_banks.g_bank[k].bank_enable;
    assign gate_enable[k]  = gardiner_pa_tb.dut.u_banks.g_bank[k].u_clock_gate.enable;
  end

  assign macro_enable[BANKS]     = gardiner_pa_tb.dut.u_fetch.u_ring_low.write_enable
                                 | gardiner_pa_tb.dut.u_fetch.u_ring_high.write_enable;
  assign gate_enable[BANKS]      = gardiner_pa_tb.dut.u_fetch.u_ring_write_gate.enable;
  assign macro_enable[BANKS + 1] = gardiner_pa_tb.dut.u_fetch.u_ring_low.read_enable
                                 | gardiner_pa_tb.dut.u_fetch.u_ring_high.read_enable;
  assign gate_enable[BANKS + 1]  = gardiner_pa_tb.dut.u_fetch.u_ring_read_gate.enable;
  assign macro_enable[BANKS + 2] = gardiner_pa_tb.dut.u_queue.u_store.write_enable;
  assign gate_enable[BANKS + 2]  = gardiner_pa_tb.dut.u_queue.u_store_write_gate.enable;
  assign macro_enable[BANKS + 3] = gardiner_pa_tb.dut.u_queue.u_store.read_enable;
  assign gate_enable[BANKS + 3]  = gardiner_pa_tb.dut.u_queue.u_store_read_gate.enable;

  // ---------------------------------------------------------------- check
  // Only edges out of scan shift count: in shift every gate is open through
  // its test enable.
  always @(posedge gardiner_pa_tb.dut.clk) begin
    if (!gardiner_pa_tb.dut.scan_en) begin
      edges++;
      for (int g = 0; g < GATES; g++) begin
        if (macro_enable[g] === 1'b1) begin
          enabled[g]++;
          if (gate_enable[g] !== 1'b1) begin
            misses[g]++;
            if (misses[g] <= 3) begin
              $display("ENABLE MISS gate %0d at clk edge %0d", g, edges);
            end
          end
        end
        if (gate_enable[g] === 1'b1) begin
          opened[g]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------- report
  final begin
    longint total;
    total = 0;
    for (int g = 0; g < GATES; g++) begin
      $display("ENABLE gate %0d enabled %0d opened %0d missed %0d", g, enabled[g], opened[g], misses[g]);
      total += misses[g];
    end
    $display("ENABLE CHECK %0d edges, %0d enables without an open gate", edges, total);
  end

endmodule

bind gardiner_pa_tb enable_check u_enable_check ();
