# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the block at the slow corner
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl, with the settings in the environment.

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
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

# The RTL's clock gates stay as written, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check and do not change the netlist.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_checks -path_count 20 -format end
report_cell_usage  > $output_dir/cells_by_module.rpt
report_design_area > $output_dir/area.rpt
report_checks -path_count 50 > $output_dir/timing.rpt

write_netlist -flat $output_dir/$top.v
