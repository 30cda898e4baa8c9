# ----------------------------------------------------------------------------
# power.tcl : typical-corner power estimate of a routed database
# ----------------------------------------------------------------------------
# Every net toggles POWER_ACTIVITY times a clk period, so two grades compare at
# their own clocks on equal terms. The SRAMs' Liberty power is added to the
# figure that the specification gives each of them at full activity.

set library_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt $::env(POWER_VT) {
    foreach group {AO_@_TT_nldm_211120.lib.gz INVBUF_@_TT_nldm_220122.lib.gz OA_@_TT_nldm_211120.lib.gz
                   SIMPLE_@_TT_nldm_211120.lib.gz SEQ_@_TT_nldm_220123.lib} {
        read_liberty $library_dir/asap7sc7p5t_[string map [list @ $vt] $group]
    }
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $library_dir/$macro.lib
}

read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

set_power_activity -global -activity $::env(POWER_ACTIVITY)
set_power_activity -input -activity $::env(POWER_ACTIVITY)
report_power -digits 4

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
set totals [sta::design_power [sta::cmd_scene]]
lassign $totals internal switching leakage total

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
set macro_mw [expr {$macros * $::env(POWER_MACRO_MW)}]
set period [get_property [get_clocks clk] period]

set report [open $::env(POWER_REPORT) w]
puts $report [format "%-10s %8.3f ns %10.2f mW %10.2f mW %10.2f mW %10.2f mW %3d x %.2f mW %10.2f mW" \
    $::env(POWER_NAME) [expr {$period / 1000.0}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] [expr {$total * 1e3}] $macros $::env(POWER_MACRO_MW) \
    [expr {$total * 1e3 + $macro_mw}]]
close $report
puts "power: [string trim [exec cat $::env(POWER_REPORT)]]"
