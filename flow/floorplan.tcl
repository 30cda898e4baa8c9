# ----------------------------------------------------------------------------
# floorplan.tcl : outline, rows and routing tracks
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)
set lef_dir $::env(PLATFORM_DIR)/lef

source $::env(FLOW_SCRIPTS)/libraries.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(CELL_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R LVT L} $vt]_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $lef_dir/$macro.lef
}

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
source $results/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

report_design_area

write_db  $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
