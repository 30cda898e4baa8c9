// ----------------------------------------------------------------------------
// reset_x_tb.sv : control outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS       = 1.176;
  localparam real CLK_REG_NS   = 10.0;
  localparam real CLK_REG_LAG  = 3.37;
  localparam int  RESET_CYCLES = 8;
  localparam int  READY_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 32;
  localparam int  REPORT_LIMIT = 4;

  // ---------------------------------------------------------------- ports
  logic         clk            = 1'b0;
  logic         clk_reg        = 1'b0;
  logic         rst_n          = 1'b0;
  logic         rst_reg_n      = 1'b0;
  logic         scan_en        = 1'b0;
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

  // ---------------------------------------------------------------- clocks
  always #(CLK_NS * 0.5ns) clk = !clk;

  initial begin
    #(CLK_REG_LAG * 1ns);
    forever #(CLK_REG_NS * 0.5ns) clk_reg = !clk_reg;
  end

  // ---------------------------------------------------------------- results
  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string name);
    if (ok) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  // ---------------------------------------------------------------- unknown monitor
  // Once a domain's first reset has ended, its control outputs are sampled at
  // every falling edge of its clock until the end of the run.
  localparam int OUTPUTS = 5;

  string control_name [OUTPUTS] = '{"tile_cmd_ready", "tri_valid", "axi_arvalid", "axi_rready", "reg_ack"};
  bit    core_watched           = 1'b0;
  bit    port_watched           = 1'b0;
  int    samples  [OUTPUTS];
  int    unknowns [OUTPUTS];

  function automatic logic [OUTPUTS-1:0] controls();
    return {reg_ack, axi_rready, axi_arvalid, tri_valid, tile_cmd_ready};
  endfunction

  function automatic void sample(int first, int last);
    logic [OUTPUTS-1:0] value = controls();
    for (int index = first; index <= last; index++) begin
      samples[index]++;
      if ($isunknown(value[index])) begin
        unknowns[index]++;
        if (unknowns[index] <= REPORT_LIMIT)
          $display("%t: %s is %b", $realtime, control_name[index], value[index]);
      end
    end
  endfunction

  always @(negedge clk)
    if (core_watched)
      sample(0, 3);

  always @(negedge clk_reg)
    if (port_watched)
      sample(4, 4);

  // ---------------------------------------------------------------- resets
  // A domain's outputs must be 0 at the end of its reset, and after a core
  // reset tile_cmd_ready and axi_rready must rise within 8 clk cycles.
  task automatic core_reset(string phase);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check({tri_valid, axi_arvalid, axi_rready, tile_cmd_ready} === 4'b0000,
          {phase, ": core outputs 0 at the end of reset"});
    core_watched = 1'b1;
    rst_n = 1'b1;
    repeat (READY_CYCLES) @(posedge clk);
    @(negedge clk);
    check(tile_cmd_ready === 1'b1 && axi_rready === 1'b1,
          {phase, ": tile_cmd_ready and axi_rready up after the core reset"});
  endtask

  task automatic port_reset(string phase);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    check(reg_ack === 1'b0, {phase, ": reg_ack 0 at the end of reset"});
    port_watched = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic idle();
    repeat (IDLE_CYCLES) @(posedge clk_reg);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    fork
      core_reset("both resets");
      port_reset("both resets");
    join
    idle();

    core_reset("rst_n alone");
    idle();

    port_reset("rst_reg_n alone");
    idle();

    for (int index = 0; index < OUTPUTS; index++)
      check(samples[index] > 0 && unknowns[index] == 0,
            $sformatf("%s known in %0d samples after reset, %0d unknown",
                      control_name[index], samples[index], unknowns[index]));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("reset check failed %0d times", failed);
    $finish;
  end

endmodule
