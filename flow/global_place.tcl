# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $results/2_6_pdn.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)

estimate_parasitics -placement
report_wns
report_tns

write_db  $results/3_1_global_place.odb
write_def $results/3_1_global_place.def
