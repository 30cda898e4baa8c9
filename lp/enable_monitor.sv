// ----------------------------------------------------------------------------
// enable_monitor.sv : macro enable shares of a bench run
// ----------------------------------------------------------------------------

module enable_monitor;

  localparam int BANKS = 8;
  localparam int LANES = 3;

  longint cycles;
  longint bank_read [BANKS];
  longint bank_fill [BANKS];
  longint bank_open [BANKS];
  longint bank_ahead [BANKS];
  longint ring_write;
  longint ring_read;
  longint store_write;
  longint store_read;
  longint store_write_ahead;
  longint store_read_ahead;

  initial begin
    cycles = 0;
    ring_write = 0;
    ring_read = 0;
    store_write = 0;
    store_read = 0;
    store_write_ahead = 0;
    store_read_ahead = 0;
    for (int k = 0; k < BANKS; k++) begin
      bank_read[k] = 0;
      bank_fill[k] = 0;
      bank_open[k] = 0;
      bank_ahead[k] = 0;
    end
  end

  // ---------------------------------------------------------------- counts
  // The ahead figures count the enables that a gate would see if it took
  // its enable from registers only: any lane still needed by the head
  // entry, and any queue entry waiting in the lookup's last stage or stored.
  always @(posedge gardiner_pa_tb.dut.clk) begin
    logic [BANKS-1:0] read_here;
    logic [BANKS-1:0] fill_here;
    logic [BANKS-1:0] needed_here;
    cycles++;
    read_here   = '0;
    fill_here   = '0;
    needed_here = '0;
    for (int v = 0; v < LANES; v++) begin
      if (gardiner_pa_tb.dut.u_queue.read_valid[v]) begin
        read_here[gardiner_pa_tb.dut.u_queue.read_bank[v]] = 1'b1;
      end
      if (gardiner_pa_tb.dut.u_queue.head_needed[v]) begin
        needed_here[gardiner_pa_tb.dut.u_queue.head_entry.offset[v][2:0]] = 1'b1;
      end
    end
    if (gardiner_pa_tb.dut.fill_write_valid) begin
      fill_here[gardiner_pa_tb.dut.fill_write_bank] = 1'b1;
    end
    for (int k = 0; k < BANKS; k++) begin
      bank_read[k]  += longint'(read_here[k]);
      bank_fill[k]  += longint'(fill_here[k]);
      bank_open[k]  += longint'(read_here[k] | fill_here[k]);
      bank_ahead[k] += longint'(needed_here[k] | fill_here[k]);
    end
    ring_write        += longint'(gardiner_pa_tb.dut.u_fetch.u_ring_low.write_enable);
    ring_read         += longint'(gardiner_pa_tb.dut.u_fetch.u_ring_low.read_enable);
    store_write       += longint'(gardiner_pa_tb.dut.u_queue.store_write);
    store_read        += longint'(gardiner_pa_tb.dut.u_queue.store_read);
    store_write_ahead += longint'(gardiner_pa_tb.dut.u_lookup.t1_valid);
    store_read_ahead  += longint'((gardiner_pa_tb.dut.u_queue.stored_count != '0)
                                  | gardiner_pa_tb.dut.u_lookup.t1_valid);
  end

  // ---------------------------------------------------------------- report
  final begin
    $display("SHARE cycles %0d", cycles);
    for (int k = 0; k < BANKS; k++) begin
      $display("SHARE bank%0d read %0d fill %0d open %0d ahead %0d", k, bank_read[k], bank_fill[k],
               bank_open[k], bank_ahead[k]);
    end
    $display("SHARE ring write %0d read %0d", ring_write, ring_read);
    $display("SHARE store write %0d read %0d write_ahead %0d read_ahead %0d", store_write, store_read,
             store_write_ahead, store_read_ahead);
  end

endmodule

bind gardiner_pa_tb enable_monitor u_enable_monitor ();
