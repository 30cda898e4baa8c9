# ----------------------------------------------------------------------------
# finish.tcl : hold ECO on the routes, fill and final files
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

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_ADJUSTMENT)

# ----------------------------------------------------------------------------
# Hold ECO
# ----------------------------------------------------------------------------
# Hold is repaired with a margin on estimated wires, and the routes take a few
# ps of it back, most on input ports. Each endpoint under HOLD_ECO_MARGIN at
# the fast corner on extracted routes gets a delay cell in front of it, if its
# setup slack at the slow corner can pay for one; the routes then change only
# on the split nets.
set inserted 0
for {set round 1} {$round <= $::env(HOLD_ECO_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(HOLD_ECO_MARGIN)]
    puts [format "hold eco: round %d, %d endpoints under %s ps" $round [llength $ends] $::env(HOLD_ECO_MARGIN)]
    if {![llength $ends]} {
        break
    }

    remove_fillers
    global_route -start_incremental
    set touched {}
    foreach end $ends {
        set pin [$end endpoint]
        set name [get_full_name $pin]
        set hold [sta::time_sta_ui [$end slack]]
        set setup [get_property $pin slack_max]
        if {$setup < $::env(HOLD_ECO_SETUP_FLOOR)} {
            puts [format "hold eco: %-48s hold %6.1f ps, setup %6.1f ps, left" $name $hold $setup]
            continue
        }
        incr inserted
        set iterm [$block findITerm $name]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell $::env(HOLD_ECO_CELL) -load_pins [get_pins $name] \
                        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                        -buffer_name hold_eco_$inserted -net_name hold_eco_net_$inserted]
        lappend touched $net [$iterm getNet]
        puts [format "hold eco: %-48s hold %6.1f ps, setup %6.1f ps, %s" $name $hold $setup [get_full_name $buffer]]
    }
    detailed_placement
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # A delay cell in front of a register file's pin is routed to it with the
    # V4 strips along the macros' edges that the first routes had, since
    # without them the router lands on the pin inside the obstruction's
    # margin (HOLD_ECO_EDGE_STRIPS).
    set strips {}
    if {[info exists ::env(HOLD_ECO_EDGE_STRIPS)] && $::env(HOLD_ECO_EDGE_STRIPS) ne ""} {
        set strip [expr {round($::env(MACRO_EDGE_STRIP) * $units)}]
        set via_layer [[ord::get_db_tech] findLayer $::env(MACRO_EDGE_VIA_LAYER)]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend strips [odb::dbObstruction_create $block $via_layer \
                    [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]]
                lappend strips [odb::dbObstruction_create $block $via_layer \
                    [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc           $reports/hold_eco_drc.rpt \
        -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -verbose              1
    foreach obstruction $strips {
        odb::dbObstruction_destroy $obstruction
    }
}
puts "hold eco: $inserted delay cells inserted"

write_db $results/5_3_hold_eco.odb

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
