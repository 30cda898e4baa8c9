# ----------------------------------------------------------------------------
# func.sdc : functional mode of the low-power release, both clocks at speed
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF. Set ::clock_tree_built to 1 once the tree
# is built and read this file again.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 1176 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low so that only functional data paths are timed.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cell margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: tile command, west edge
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

set tile_inputs  [get_ports {tile_cmd_valid tile_cmd_data[*]}]
set tile_outputs [get_ports tile_cmd_ready]
set_input_delay  {*}$outside -max 470 $tile_inputs
set_input_delay  {*}$outside -min 0   $tile_inputs
set_output_delay {*}$outside -max 470 $tile_outputs
set_output_delay {*}$outside -min 0   $tile_outputs

# ----------------------------------------------------------------------------
# clk: triangle output, east edge
# ----------------------------------------------------------------------------
set triangle_inputs  [get_ports tri_ready]
set triangle_outputs [get_ports {tri_valid tri_data[*]}]
set_input_delay  {*}$outside -max 412 $triangle_inputs
set_input_delay  {*}$outside -min 0   $triangle_inputs
set_output_delay {*}$outside -max 412 $triangle_outputs
set_output_delay {*}$outside -min 0   $triangle_outputs

# ----------------------------------------------------------------------------
# clk: AXI read address and read data, north edge
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*]
                            axi_arburst[*] axi_arlock axi_arcache[*] axi_arprot[*] axi_arqos[*]
                            axi_rready}]
set_input_delay  {*}$outside -max 588 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 588 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# clk: test ports of chains 0 to 6, south edge
# ----------------------------------------------------------------------------
set test_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside -max 588 $test_inputs
set_input_delay  {*}$outside -min 0   $test_inputs
set_output_delay {*}$outside -max 588 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs

# ----------------------------------------------------------------------------
# clk_reg: register port, south edge
# ----------------------------------------------------------------------------
set outside_reg [at_mean_arrival clk_reg]

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$outside_reg -max 4500 $register_inputs
set_input_delay  {*}$outside_reg -min 0    $register_inputs
set_output_delay {*}$outside_reg -max 4500 $register_outputs
set_output_delay {*}$outside_reg -min 0    $register_outputs

# ----------------------------------------------------------------------------
# clk_reg: test ports of chain 7, south edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside_reg -max 588 [get_ports scan_in[7]]
set_input_delay  {*}$outside_reg -min 0   [get_ports scan_in[7]]
set_output_delay {*}$outside_reg -max 588 [get_ports scan_out[7]]
set_output_delay {*}$outside_reg -min 0   [get_ports scan_out[7]]

# ----------------------------------------------------------------------------
# Crossings between clk_reg and clk
# ----------------------------------------------------------------------------
set first_stages [get_pins -hierarchical *stage1_q*/D]

# The request level enters its two-stage synchronizer in clk. The bound keeps
# its wire short, and hold has no meaning between asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_reg] -to $first_stages
set_false_path -hold -from [get_clocks clk_reg] -to $first_stages

# The acknowledge level returns through its own synchronizer in clk_reg.
# Bounded and without hold for the same reason as the request.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $first_stages

# Address, write flag and write data are held by the handshake from the request
# until the acknowledge is seen, and clk reads them only after the synchronized
# request. One clk period bounds their spread, so none can arrive after it.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Read data is held in clk from the acknowledge until the request falls, and
# clk_reg samples it only after the synchronized acknowledge.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both reset inputs are asynchronous and reach the first stages of their reset
# synchronizers and the gates of the handshake outputs. The bound keeps the skew
# between those stages small, and a release that is missed by one edge is taken
# at the next.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}] -to $first_stages
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# The handshake outputs are gated by the raw resets as well, so that each falls
# with its reset. A neighbour must see its output low at the second edge of its
# clock after the fall. Counted to the port, the bound of one clk period takes
# off the port's budget outside and leaves 706 ps for tile_cmd_ready, 764 ps
# for tri_valid and 588 ps for the AXI outputs.
set core_gated_outputs [get_ports {tile_cmd_ready tri_valid axi_arvalid axi_rready}]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to $core_gated_outputs

# Each reset gate is one AND cell under its RTL instance. Its reset input is
# the one that the reset port reaches, since a bound to the other input would
# end the functional path there.
proc gate_reset_pin {instance port} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells $instance.*] -filter "direction == input"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_full_name $start] eq $port} {
                lappend found $pin
            }
        }
    }
    if {[llength $found] != 1} {
        error "gate_reset_pin: $instance has [llength $found] inputs from $port"
    }
    return $found
}

set port_gate_reset [gate_reset_pin u_reg_ack_gate rst_reg_n]

# The register requester leaves reg_ack 5.5 ns, which one clk period at the port
# cannot express against the 4.5 ns budget. The bound ends at the reset input
# of reg_ack's gate, and the gate and the output buffer after it are timed on
# reg_ack's own clk_reg path.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_reg_n] -to $port_gate_reset
