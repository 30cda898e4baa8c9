# ----------------------------------------------------------------------------
# shift_hold.tcl : hold repair of the scan chains in shift mode
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/summary.tcl
read_db $results/4_2_clock_repair.odb

# The functional constraints hold scan_en low, so the chains are timed only here.
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
write_summary shift_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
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
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/shift_hold.rpt
write_summary shift_hold

write_db  $results/4_3_shift_hold.odb
write_def $results/4_3_shift_hold.def
