# ----------------------------------------------------------------------------
# global_route.tcl : clock trunk rule, global routes and repair on them
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/summary.tcl
read_db $results/4_4_spares.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro pin edges
# ----------------------------------------------------------------------------
# The register files' LEFs leave M4 free of obstruction for 0.1 um inside
# their pin edge, and where an M5 track runs over their pins the router drops
# vias onto them whose M4 landing breaks spacing to that obstruction. A V4
# blockage along each vertical edge of every macro has the pins reached on M4
# from outside, as on the SRAMs. The detailed route removes it.
set units [$block getDbUnitsPerMicron]
set strip [expr {round($::env(MACRO_EDGE_STRIP) * $units)}]
set via_layer [[ord::get_db_tech] findLayer $::env(MACRO_EDGE_VIA_LAYER)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $via_layer \
            [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
        odb::dbObstruction_create $block $via_layer \
            [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    }
}

# ----------------------------------------------------------------------------
# Clock trunk rule
# ----------------------------------------------------------------------------
# Nets that feed only tree buffers get double spacing on their layers. The
# width stays at the minimum, since the kit's width tables allow no width
# between it and five times it. The rule is given here, after every repair,
# because repairs on a tree with rules have stopped on them.
create_ndr -name clock_trunk -spacing [list $::env(CLOCK_TRUNK_NDR_LAYERS) *2]

set tree_buffers [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[[[$iterm getInst] getMaster] getName] ni $tree_buffers} {
            set trunk 0
        }
    }
    if {$trunk && $loads} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "global route: clock trunk rule on $trunks nets"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
write_summary global_route

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

global_route -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "global route: $antennas antenna violations"
if {$antennas} {
    repair_antennas -jumper_only
    check_antennas -report_file $reports/antenna_repaired.rpt
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap input_pins fanout} \
    -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/global_route_hold.rpt
report_design_area
write_summary global_route_repaired

write_db  $results/5_1_global_route.odb
write_def $results/5_1_global_route.def
