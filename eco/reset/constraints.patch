# ----------------------------------------------------------------------------
# constraints.patch : bounds from the resets to the gated outputs
# ----------------------------------------------------------------------------

--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -140,8 +140,24 @@
 # ----------------------------------------------------------------------------
 # Asynchronous resets
 # ----------------------------------------------------------------------------
-# Both reset inputs are asynchronous and reach only the first stages of their
-# reset synchronizers. The bound keeps the skew between those stages small, and
-# a release that is missed by one edge is taken at the next.
+# Both reset inputs are asynchronous and reach the first stages of their reset
+# synchronizers and the gates of the handshake outputs. The bound keeps the skew
+# between those stages small, and a release that is missed by one edge is taken
+# at the next.
 set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}] -to $first_stages
 set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
+
+# The handshake outputs are gated by the raw resets as well, so that each falls
+# with its reset. A neighbour must see its output low at the second edge of its
+# clock after the fall. Counted to the port, the bound of one clk period takes
+# off the port's budget outside and leaves 706 ps for tile_cmd_ready, 764 ps
+# for tri_valid and 588 ps for the AXI outputs.
+set core_gated_outputs [get_ports {tile_cmd_ready tri_valid axi_arvalid axi_rready}]
+set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to $core_gated_outputs
+
+# The register requester leaves reg_ack 5.5 ns, which one clk period at the port
+# cannot express against the 4.5 ns budget. The bound ends at the reset input
+# of reg_ack's gate, and the gate and the output buffer after it are timed on
+# reg_ack's own clk_reg path.
+set port_gate_reset [get_pins spare_u_lookup_9/A2]
+set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_reg_n] -to $port_gate_reset
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -105,8 +105,18 @@
 # ----------------------------------------------------------------------------
 # Asynchronous resets
 # ----------------------------------------------------------------------------
-# Both reset inputs are asynchronous and reach only the first stages of their
-# reset synchronizers. The bound keeps the skew between those stages small, and
-# a release that is missed by one edge is taken at the next.
+# Both reset inputs are asynchronous and reach the first stages of their reset
+# synchronizers and the gates of the handshake outputs. The bound keeps the skew
+# between those stages small, and a release that is missed by one edge is taken
+# at the next.
 set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}] -to $first_stages
 set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
+
+# The handshake outputs are gated by the raw resets as well. In shift the ports'
+# 5 ns budgets leave no room for a bound at the pins within one clk period, so
+# the bounds of one clk period end at the reset inputs of the gates.
+set core_gate_resets [get_pins {spare_u_rebuilder_14/B reset_gate_tri_valid/B reset_gate_axi_arvalid/B
+                                reset_gate_axi_rready/B}]
+set port_gate_reset  [get_pins spare_u_lookup_9/A2]
+set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]     -to $core_gate_resets
+set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_reg_n] -to $port_gate_reset
