# ----------------------------------------------------------------------------
# finish.tcl : fill, final files and timing on extracted routes
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set final   $::env(FLOW_FINAL)

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/summary.tcl
read_db $results/5_2_detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks of the routes
# ----------------------------------------------------------------------------
drt::check_drc -output_file $reports/final_drc.rpt
set open_wires [check_wiring]
set antennas   [check_antennas -report_file $reports/antenna_final.rpt]
puts "finish: $open_wires wiring faults, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
file mkdir $final
write_db      $results/5_3_finish.odb
write_def     $final/$::env(DESIGN_TOP).def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$::env(DESIGN_TOP).v

# ----------------------------------------------------------------------------
# Timing on extracted routes
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap input_pins fanout} \
    -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_latency -scenes slow -digits 1
report_design_area
write_summary final
