# ----------------------------------------------------------------------------
# reset_eco.tcl : reset gates on the handshake outputs of release 1.0
# ----------------------------------------------------------------------------

set results $::env(RESET_ECO_RESULTS)
set reports $::env(RESET_ECO_REPORTS)
set final   $::env(RESET_ECO_FINAL)

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/summary.tcl
read_db $::env(RESET_ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(RESET_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set touched {}

proc micron {value} {
    format %.2f [expr {$value / double($::units)}]
}

proc touch {net} {
    if {[$net getName] ni $::touched} {
        lappend ::touched [$net getName]
    }
}

# Returns the instance pin that drives a net.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "reset eco: net [$net getName] has no driver"
}

# ----------------------------------------------------------------------------
# Reset nets
# ----------------------------------------------------------------------------
# Each reset input reaches the core through its input buffer. The gates hang
# on that buffer's output, since the port itself drives nothing else.
proc buffered_reset {port} {
    set port_net [[$::block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            return [[driver_output [$iterm getInst]] getNet]
        }
    }
    error "reset eco: $port drives no buffer"
}

proc driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "reset eco: [$inst getName] has no output"
}

set reset_nets [dict create \
    rst_n     [buffered_reset rst_n] \
    rst_reg_n [buffered_reset rst_reg_n]]

# ----------------------------------------------------------------------------
# Gates in filler sites
# ----------------------------------------------------------------------------
# An output whose budget cannot hold through a spare gets a new gate in the
# filler run nearest its output buffer. The run's fillers give way and any
# sites left over get fillers again, so no other cell moves.
set filler_masters [lmap name $::env(FILL_CELLS) { $db findMaster $name }]

proc filler_runs {row} {
    set fillers {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$y == [lindex [[$row getBBox] ll] 1]} {
            lappend fillers [list $x [[$inst getMaster] getWidth] $inst]
        }
    }
    set runs {}
    set run {}
    set run_end -1
    foreach filler [lsort -integer -index 0 $fillers] {
        lassign $filler x width inst
        if {$x != $run_end && [llength $run] > 0} {
            lappend runs $run
            set run {}
        }
        lappend run $inst
        set run_end [expr {$x + $width}]
    }
    if {[llength $run] > 0} {
        lappend runs $run
    }
    return $runs
}

proc cell_beside {neighbour cell name} {
    set master [$::db findMaster $cell]
    if {$master eq "NULL"} {
        error "reset eco: no cell $cell"
    }
    lassign [$neighbour getLocation] neighbour_x neighbour_y
    set cell_width [$master getWidth]
    set best {}
    set best_distance inf
    foreach row [$::block getRows] {
        set row_y [lindex [[$row getBBox] ll] 1]
        if {abs($row_y - $neighbour_y) > 4 * [[$row getSite] getHeight]} {
            continue
        }
        foreach run [filler_runs $row] {
            set start [lindex [[lindex $run 0] getLocation] 0]
            set width 0
            set taken {}
            foreach filler $run {
                lappend taken $filler
                incr width [[$filler getMaster] getWidth]
                if {$width >= $cell_width} {
                    break
                }
            }
            if {$width < $cell_width} {
                continue
            }
            set distance [expr {abs($start - $neighbour_x) + abs($row_y - $neighbour_y)}]
            if {$distance < $best_distance} {
                set best [list $start $row_y [$row getOrient] $width $taken]
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "reset eco: no filler run beside [$neighbour getName]"
    }

    lassign $best x y orient width taken
    foreach filler $taken {
        lassign [$filler getLocation] filler_x filler_y
        puts "reset eco: filler [$filler getName] removed at [micron $filler_x] [micron $filler_y]"
        odb::dbInst_destroy $filler
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set left [expr {$width - $cell_width}]
    set at [expr {$x + $cell_width}]
    foreach filler_master [lsort -decreasing -command compare_width $::filler_masters] {
        set filler_width [$filler_master getWidth]
        while {$left >= $filler_width && [string match "*_R" [$filler_master getName]]} {
            set filler [odb::dbInst_create $::block $filler_master ${name}_filler_$at]
            $filler setOrient $orient
            $filler setLocation $at $y
            $filler setPlacementStatus PLACED
            incr at $filler_width
            incr left [expr {-$filler_width}]
        }
    }
    if {$left != 0} {
        error "reset eco: [micron $left] um left unfilled beside [$neighbour getName]"
    }
    return $inst
}

proc compare_width {first second} {
    expr {[$first getWidth] - [$second getWidth]}
}

# The gates in filler sites stand at the block's edges, far from the reset
# pins, so they take their reset from a buffer of their own beside the reset's
# input buffer. The input buffer is too weak for those wires.
proc far_reset {reset} {
    set net_name eco_reset_${reset}_far
    set net [$::block findNet $net_name]
    if {$net ne "NULL"} {
        return $net
    }
    set near_net [dict get $::reset_nets $reset]
    set input_buffer [[driver_of $near_net] getInst]
    set buffer [cell_beside $input_buffer $::env(RESET_BUFFER_CELL) reset_buffer_$reset]
    set net [odb::dbNet_create $::block $net_name]
    [$buffer findITerm A] connect $near_net
    [$buffer findITerm Y] connect $net
    touch $near_net
    touch $net
    return $net
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# A gate takes the net that fed the output buffer and the buffered reset, and
# drives the output buffer alone, so the core's own loads keep the ungated
# value. The AO22 spares keep B1 and B2 on their tie cell, which leaves
# A1 AND A2.
set gate_inputs [dict create AND2x2 {A B} AO22x1 {A1 A2}]
set gates {}

foreach entry $::env(RESET_GATES) {
    lassign [split $entry :] port reset spare
    set buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
    set core_net [[$buffer findITerm A] getNet]

    if {$spare eq "site"} {
        set gate [cell_beside $buffer $::env(RESET_GATE_CELL) reset_gate_$port]
        set reset_net [far_reset $reset]
    } else {
        set reset_net [dict get $reset_nets $reset]
        set gate [$block findInst $spare]
    }
    if {$gate eq "NULL"} {
        error "reset eco: no spare $spare"
    }
    set output [driver_output $gate]
    if {[$output getNet] ne "NULL"} {
        error "reset eco: spare $spare already drives [[$output getNet] getName]"
    }
    set cell [regsub {_ASAP7_75t_.*} [[$gate getMaster] getName] ""]
    if {![dict exists $gate_inputs $cell]} {
        error "reset eco: spare $spare is a $cell, not an AND"
    }
    lassign [dict get $gate_inputs $cell] data_pin reset_pin
    $gate setDoNotTouch 0

    set gated_net [odb::dbNet_create $block eco_reset_$port]
    foreach {pin net} [list $data_pin $core_net $reset_pin $reset_net] {
        set iterm [$gate findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    $output connect $gated_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated_net
    foreach net [list $core_net $reset_net $gated_net] {
        touch $net
    }

    lassign [$gate getLocation] gate_x gate_y
    lassign [$buffer getLocation] buffer_x buffer_y
    lappend gates [list $port $spare $cell [micron $gate_x] [micron $gate_y] \
        [micron [expr {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)}]]]
}

foreach gate $gates {
    puts [format "reset eco: gate %-16s %-22s %-7s at %7s %7s um, %7s um from the output buffer" {*}$gate]
}
puts "reset eco: [llength $gates] gates, [llength $touched] nets touched"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_ADJUSTMENT)

global_route -start_incremental
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route \
    -output_drc           $reports/reset_eco_route_drc.rpt \
    -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose              1

# ----------------------------------------------------------------------------
# Checks and final files
# ----------------------------------------------------------------------------
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/reset_eco_final_drc.rpt
set open_wires [check_wiring]
set antennas   [check_antennas -report_file $reports/reset_eco_antenna.rpt]
puts "reset eco: $open_wires wiring faults, $antennas antenna violations"

file mkdir $final
write_db      $results/6_1_reset_eco.odb
write_def     $final/$::env(DESIGN_TOP).def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$::env(DESIGN_TOP).v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set gated_ports [get_ports {tile_cmd_ready tri_valid axi_arvalid axi_rready reg_ack}]
report_checks -path_delay max -scenes slow -to $gated_ports -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/reset_eco_outputs.rpt
report_checks -path_delay max -scenes slow -from [get_ports {rst_n rst_reg_n}] -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $reports/reset_eco_reset_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap input_pins fanout} \
    -digits 1 > $reports/reset_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/reset_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/reset_eco_electrical.rpt

foreach port {tile_cmd_ready tri_valid axi_arvalid axi_rready reg_ack} {
    foreach path [find_timing_paths -path_delay max -scenes slow -to [get_ports $port]] {
        set start [get_full_name [get_property $path startpoint]]
        puts [format "reset eco: %-16s slack %7.1f ps from %s" $port [get_property $path slack] $start]
    }
}
write_summary reset_eco
