# ----------------------------------------------------------------------------
# reset.patch : register reads in the four-state reset check
# ----------------------------------------------------------------------------

--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -150,6 +150,41 @@
     repeat (IDLE_CYCLES) @(posedge clk_reg);
   endtask
 
+  // ---------------------------------------------------------------- register reads
+  // LOST lives only in ERROR_STATUS, so it is read through the port after
+  // reset, with ID beside it.
+  localparam logic [7:0]  ADDR_ID           = 8'h00;
+  localparam logic [7:0]  ADDR_ERROR_STATUS = 8'h18;
+  localparam logic [31:0] ID_VALUE          = 32'h4750_0203;
+  localparam int          ACK_CYCLES        = 64;
+
+  task automatic register_read(logic [7:0] address, output logic [31:0] value);
+    int waited = 0;
+    @(negedge clk_reg);
+    reg_addr  = address;
+    reg_write = 1'b0;
+    reg_req   = 1'b1;
+    while (reg_ack !== 1'b1 && waited < ACK_CYCLES) begin
+      @(negedge clk_reg);
+      waited++;
+    end
+    value   = reg_ack === 1'b1 ? reg_rdata : 'x;
+    reg_req = 1'b0;
+    waited  = 0;
+    while (reg_ack !== 1'b0 && waited < ACK_CYCLES) begin
+      @(negedge clk_reg);
+      waited++;
+    end
+  endtask
+
+  task automatic read_after(string phase);
+    logic [31:0] value;
+    register_read(ADDR_ERROR_STATUS, value);
+    check(value === 32'h0, $sformatf("%s: error status reads %h, LOST and VALID known and 0", phase, value));
+    register_read(ADDR_ID, value);
+    check(value === ID_VALUE, $sformatf("%s: ID reads %h", phase, value));
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 12);
     fork
@@ -157,9 +192,11 @@
       port_reset("both resets");
     join
     idle();
+    read_after("both resets");
 
     core_reset("rst_n alone");
     idle();
+    read_after("rst_n alone");
 
     port_reset("rst_reg_n alone");
     idle();
