# ----------------------------------------------------------------------------
# detail_place.tcl : port buffers, electrical repair and legal placement
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $results/3_2_scan_stitch.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns

write_db  $results/3_3_detail_place.odb
write_def $results/3_3_detail_place.def
