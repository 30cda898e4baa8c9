# ----------------------------------------------------------------------------
# clock_repair.tcl : setup and hold repair on the built tree
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/summary.tcl
read_db $results/4_1_clock_tree.odb

# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
write_summary clock_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap input_pins fanout} \
    -digits 1 > $reports/clock_repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/clock_repair_hold.rpt
report_clock_latency -scenes slow -digits 1
report_design_area
write_summary clock_repair

write_db  $results/4_2_clock_repair.odb
write_def $results/4_2_clock_repair.def
