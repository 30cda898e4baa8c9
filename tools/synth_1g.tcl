# ----------------------------------------------------------------------------
# synth_1g.tcl : gatesyn synthesis of the 1.0 GHz grade at the slow corner
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth_1g.tcl, with the settings in the environment.
# As tools/synth.tcl, but built for delay (SYNTH_GOAL) with the grade's Vt
# list, and the five reset gates kept as one cell each under their RTL
# instances, so that the constraints can name their reset pins.

set top          $::env(DESIGN_TOP)
set platform     $::env(PLATFORM_DIR)
set output_dir   $::env(SYNTH_DIR)
set libraries    $platform/lib/NLDM

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the time unit (ps), so the macros' views in ns come last.
foreach vt $::env(CELL_VT) {
    foreach group {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                   SIMPLE_@_SS_nldm_211120.lib.gz SEQ_@_SS_nldm_220123.lib} {
        read_liberty $libraries/asap7sc7p5t_[string map [list @ $vt] $group]
    }
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $libraries/$macro.lib
}

read_lef -tech    $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Flops without a scan twin (Q outputs, set and reset, falling edge, latches)
# are barred, so every register maps to DFFHQN and the layout swaps it for SDFH.
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .

# Register arrays are flops by design (tags, output buffer), some over the default size limit.
set_memory_limit 16384

# Units keep their borders for the count by module; logic is still optimized across them.
# The reset gates keep theirs, so that each stays one cell under its instance.
set_keep_hierarchy -all -across
set_keep_hierarchy reset_gate

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

# The RTL's clock gates stay as written, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical u_icg]

# Each reset gate stays one AND of its two inputs.
set_dont_touch [get_cells {u_tile_cmd_ready_gate u_tri_valid_gate u_axi_arvalid_gate u_axi_rready_gate
                           u_reg_ack_gate}]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check and do not change the netlist.
synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages $::env(SYNTH_STAGES)

report_results
report_checks -path_count 20 -format end
report_cell_usage  > $output_dir/cells_by_module.rpt
report_design_area > $output_dir/area.rpt
report_checks -path_count 50 > $output_dir/timing.rpt

write_netlist -flat $output_dir/$top.v
