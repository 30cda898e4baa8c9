# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing on M1 to M7
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $results/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)

detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose              1

# The V4 blockages at the macro edges only guide the router.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $::env(MACRO_EDGE_VIA_LAYER)} {
        odb::dbObstruction_destroy $obstruction
    }
}

set antennas [check_antennas -report_file $reports/antenna_routed.rpt]
puts "detail route: $antennas antenna violations"

write_db  $results/5_2_detail_route.odb
write_def $results/5_2_detail_route.def
