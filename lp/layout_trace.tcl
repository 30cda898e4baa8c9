# ----------------------------------------------------------------------------
# layout_trace.tcl : M6 overflow edges and bank gate enable paths
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(TRACE_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trace_dir $::env(TRACE_DIR)
file mkdir $trace_dir

# ----------------------------------------------------------------------------
# Names and places
# ----------------------------------------------------------------------------
proc um {value} {
    return [expr {double($value) / $::units}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

# Cells that synthesis left at the top of the netlist count as top.
proc unit_of {inst} {
    if {[regexp {^(u_[a-z_]+)\.} [plain [$inst getName]] -> unit]} {
        return $unit
    }
    return top
}

proc location {inst} {
    set box [$inst getBBox]
    return [format "%.1f,%.1f" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Names in the database keep the netlist's escaped brackets.
proc point_iterm {pin_name} {
    set inst_name [file dirname $pin_name]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    return [$inst findITerm [file tail $pin_name]]
}

# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# Repair buffers are walked back to the pin that starts the net.
proc source_pin {net} {
    for {set level 0} {$level < 8} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || ![is_repeater $inst]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return $driver
        }
    }
    return [net_driver $net]
}

proc net_class {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    set source [source_pin $net]
    if {$source ne "NULL" && [[[$source getInst] getMaster] isBlock]} {
        set macro [plain [[$source getInst] getName]]
        set pin [[$source getMTerm] getName]
        if {[string match rd_out* $pin] || [string match rdata_out* $pin]} {
            return "read data [file rootname $macro]"
        }
        return "macro output [file rootname $macro]/$pin"
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro [plain [[$iterm getInst] getName]]
            regsub {\[.*} [[$iterm getMTerm] getName] {} pin
            return "macro input [file rootname $macro]/$pin"
        }
    }
    set from [expr {$source eq "NULL" ? "port" : [unit_of [$source getInst]]}]
    set to {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend to [unit_of [$iterm getInst]]
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend to port
    }
    return "logic $from to [join [lsort -unique $to] +]"
}

# ----------------------------------------------------------------------------
# Gcells, guides and macro edges
# ----------------------------------------------------------------------------
proc read_marks {file_name} {
    set marks {}
    set report [open $file_name]
    while {[gets $report line] >= 0} {
        regexp {srcs: (.*)} $line -> sources
        regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
            set column [expr {round($x * $::units / $::gcell)}]
            set row [expr {round($y * $::units / $::gcell)}]
            set names [lmap source $sources {string range $source 4 end}]
            lappend marks [list $column $row $capacity $usage $names]
        }
    }
    close $report
    return $marks
}

# Nets whose M6 guide runs from the gcell into the next one east
proc m6_crossing {column row} {
    set crossing {}
    if {![info exists ::row_guides($row)]} {
        return $crossing
    }
    foreach guide $::row_guides($row) {
        lassign $guide first last net
        if {$first <= $column && $last >= $column + 1} {
            lappend crossing $net
        }
    }
    return [lsort -unique $crossing]
}

proc strap_overlap {y_low y_high} {
    set overlap 0
    foreach strap $::straps {
        lassign $strap low high
        set part [expr {min($high, $y_high) - max($low, $y_low)}]
        if {$part > 0} {
            incr overlap $part
        }
    }
    return $overlap
}

# The vertical macro edge nearest to a gcell boundary, among the macros whose
# rows the gcell's row crosses
proc nearest_macro_edge {x y_low y_high} {
    set best ""
    set distance 1e12
    foreach inst $::macros {
        set box [$inst getBBox]
        if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} {
            continue
        }
        foreach {side edge} [list west [$box xMin] east [$box xMax]] {
            if {abs($x - $edge) < $distance} {
                set distance [expr {abs($x - $edge)}]
                set best [list [plain [$inst getName]] $side [expr {$x - $edge}]]
            }
        }
    }
    return $best
}

# The register file's corner, where the next change routes: x 0 to 60 um,
# y 0 to 80 um.
set corner [list 0 0 [expr {60 * $units}] [expr {80 * $units}]]

proc in_corner {x_low y_low x_high y_high} {
    lassign $::corner corner_x0 corner_y0 corner_x1 corner_y1
    return [expr {$x_low < $corner_x1 && $x_high > $corner_x0 && $y_low < $corner_y1 && $y_high > $corner_y0}]
}

proc inst_in_corner {inst} {
    set box [$inst getBBox]
    return [in_corner [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The edges are read on the global route's database and the enables on the
# routed one, so a run traces one part.
if {$::env(TRACE_PART) eq "edges"} {

    # ------------------------------------------------------------------------
    # Congestion marks
    # ------------------------------------------------------------------------
    set grid_x [[$block getGCellGrid] getGridX]
    set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set edges [read_marks $::env(TRACE_CONGESTION)]
    puts "layout trace: [llength $edges] edges in $::env(TRACE_CONGESTION), gcell [um $gcell] um"

    # ------------------------------------------------------------------------
    # M6 guides, straps and macros
    # ------------------------------------------------------------------------
    set m6 [[ord::get_db_tech] findLayer M6]
    array set row_guides {}
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $m6} {
                continue
            }
            set box [$guide getBox]
            lappend row_guides([expr {[$box yMin] / $gcell}]) \
                [list [expr {[$box xMin] / $gcell}] [expr {[$box xMax] / $gcell - 1}] $net]
        }
    }

    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $m6} {
                    lappend straps [list [$box yMin] [$box yMax]]
                }
            }
        }
    }

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    # ------------------------------------------------------------------------
    # Edges and their nets
    # ------------------------------------------------------------------------
    set edge_table [open $trace_dir/m6_edges.tsv w]
    set net_table [open $trace_dir/m6_edge_nets.tsv w]
    puts $edge_table [join {edge x_low_um x_high_um y_low_um y_high_um capacity usage listed m6_across strap_um
        macro side offset_um in_corner read_data} \t]
    puts $net_table [join {edge net class m6_across ndr source_in_corner source loads} \t]

    set index 0
    set corner_edges 0
    set corner_sources 0
    array set place_count {}
    array set class_count {}
    foreach edge $edges {
        lassign $edge column row capacity usage names
        incr index
        set x_low [expr {$column * $gcell}]
        set x_high [expr {$x_low + $gcell}]
        set y_low [expr {$row * $gcell}]
        set y_high [expr {$y_low + $gcell}]
        set crossing [m6_crossing $column $row]
        lassign [nearest_macro_edge $x_high $y_low $y_high] macro side offset
        set inside_corner [in_corner $x_low $y_low $x_high $y_high]
        incr corner_edges $inside_corner

        set read_data 0
        foreach name $names {
            set net [$block findNet $name]
            set class [net_class $net]
            if {[string match "read data*" $class]} {
                incr read_data
            }
            set across [expr {$net in $crossing ? "yes" : "no"}]
            set ndr [expr {[$net getNonDefaultRule] eq "NULL" ? "" : [[$net getNonDefaultRule] getName]}]
            set source [source_pin $net]
            set source_text port
            set source_corner 0
            if {$source ne "NULL"} {
                set source_inst [$source getInst]
                set source_text "[plain [$source_inst getName]]/[[$source getMTerm] getName] at [location $source_inst]"
                set source_corner [inst_in_corner $source_inst]
            }
            incr corner_sources $source_corner
            set loads [lmap iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                format "%s at %s" [plain [[$iterm getInst] getName]] [location [$iterm getInst]]
            }]
            puts $net_table [join [list $index [plain $name] $class $across $ndr $source_corner $source_text \
                [join $loads ", "]] \t]
            regsub -all {g_bank\[\d\]\.} $class {} short
            incr class_count($short)
        }

        incr place_count($macro/$side)
        puts $edge_table [join [list $index [um $x_low] [um $x_high] [um $y_low] [um $y_high] $capacity $usage \
            [llength $names] [llength $crossing] [format %.3f [um [strap_overlap $y_low $y_high]]] \
            $macro $side [format %.2f [um $offset]] $inside_corner $read_data] \t]
        puts [format "layout trace: edge %2d x %7.2f-%7.2f y %7.2f-%7.2f cap %d use %d, %d nets, %d on M6,\
            %d read data, %s edge of %s %+.2f um" $index [um $x_low] [um $x_high] [um $y_low] [um $y_high] \
            $capacity $usage [llength $names] [llength $crossing] $read_data $side $macro [um $offset]]
    }
    close $edge_table
    close $net_table

    foreach place [lsort [array names place_count]] {
        puts [format "layout trace: %-44s %3d edges" $place $place_count($place)]
    }
    foreach class [lsort [array names class_count]] {
        puts [format "layout trace: %-60s %3d nets" $class $class_count($class)]
    }
    puts "layout trace: $corner_edges edges inside x 0-60 um, y 0-80 um, $corner_sources listed nets start there"

    # ------------------------------------------------------------------------
    # M6 inside the corner
    # ------------------------------------------------------------------------
    lassign $corner corner_x0 corner_y0 corner_x1 corner_y1
    set busiest 0
    array set load_count {}
    for {set row [expr {$corner_y0 / $gcell}]} {$row * $gcell < $corner_y1} {incr row} {
        for {set column [expr {$corner_x0 / $gcell}]} {($column + 1) * $gcell < $corner_x1} {incr column} {
            set count [llength [m6_crossing $column $row]]
            incr load_count($count)
            if {$count > $busiest} {
                set busiest $count
                set busiest_at [format "x %.2f, y %.2f-%.2f um" [um [expr {($column + 1) * $gcell}]] \
                    [um [expr {$row * $gcell}]] [um [expr {($row + 1) * $gcell}]]]
            }
        }
    }
    foreach count [lsort -integer [array names load_count]] {
        puts [format "layout trace: corner M6 edges with %2d nets %6d" $count $load_count($count)]
    }
    puts "layout trace: busiest M6 edge inside the corner carries $busiest nets, at $busiest_at"

    # ------------------------------------------------------------------------
    # Global route again
    # ------------------------------------------------------------------------
    # The stage routed right after its repairs, in the same session; routing
    # the stored database again shows how far the count moves with nothing
    # changed.
    if {[info exists ::env(TRACE_REROUTE)] && $::env(TRACE_REROUTE)} {
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FUNC)
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
            -clock $::env(CLOCK_TRUNK_LAYERS)
        set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
            $::env(ROUTE_ADJUSTMENT)
        global_route -congestion_report_file $trace_dir/congestion_again.rpt

        array unset place_count
        set again [read_marks $trace_dir/congestion_again.rpt]
        set again_corner 0
        foreach edge $again {
            lassign $edge column row
            set x_low [expr {$column * $gcell}]
            set y_low [expr {$row * $gcell}]
            lassign [nearest_macro_edge [expr {$x_low + $gcell}] $y_low [expr {$y_low + $gcell}]] macro side
            incr place_count($macro/$side)
            incr again_corner [in_corner $x_low $y_low [expr {$x_low + $gcell}] [expr {$y_low + $gcell}]]
        }
        puts "layout trace: routed again, [llength $again] edges, $again_corner inside the corner"
        foreach place [lsort [array names place_count]] {
            puts [format "layout trace: again %-38s %3d edges" $place $place_count($place)]
        }
    }

} else {

    # ------------------------------------------------------------------------
    # Timing on the routed block
    # ------------------------------------------------------------------------
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl

    # A sign-off SPEF holds the slow corner alone.
    if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
        read_spef -corner slow $::env(TRACE_SPEF)
        puts "layout trace: parasitics from $::env(TRACE_SPEF)"
    } else {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
        puts "layout trace: extracted routes"
    }

    # ------------------------------------------------------------------------
    # Bank gates
    # ------------------------------------------------------------------------
    set gates {}
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[string match {u_banks.g_bank*.u_clock_gate.u_icg} $name]} {
            lappend gates $name
        }
    }

    set period [get_property [get_clocks clk] period]
    set paths [open $trace_dir/bank_enable_paths.rpt w]
    set summary [open $trace_dir/bank_enables.tsv w]
    puts $summary [join {gate slack_ps startpoint launch_clock_ps gate_clock_ps pessimism_ps setup_ps
        data_arrival_ps path_from_clock_ps cells head_slack_ps head_startpoint} \t]

    set worst_slack 1e9
    foreach gate [lsort $gates] {
        set path [lindex [find_timing_paths -to $gate/ENA -path_delay max -corner slow] 0]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set points [get_property $path points]
        set arrival [get_property [lindex $points end] arrival]
        set cells [expr {([llength $points] - 2) / 2}]

        # Clock edges, pessimism and setup from the path's own report
        set part $trace_dir/enable_path_part.rpt
        report_checks -to $gate/ENA -path_delay max -corner slow -format full_clock_expanded -digits 1 > $part
        set file [open $part]
        set text [read $file]
        close $file
        file delete $part
        puts -nonewline $paths $text
        foreach line [split $text \n] {
            if {[regexp {^\s*[-\d.]+\s+([-\d.]+) \^ (\S+)/CLK } $line -> time pin]} {
                if {$pin eq [file dirname $start]} {
                    set launch $time
                } elseif {$pin eq $gate} {
                    set capture [expr {$time - $period}]
                }
            }
            regexp {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $line -> pessimism
            regexp {([-\d.]+)\s+[-\d.]+\s+library setup time} $line -> setup_time
        }

        # The plan's path: the head's registers through the lanes' bank compare
        set head_slack ""
        set head_start ""
        foreach candidate [find_timing_paths -to $gate/ENA -path_delay max -corner slow \
                               -group_path_count 200 -endpoint_path_count 200 -unique_paths_to_endpoint] {
            set candidate_start [get_full_name [get_property $candidate startpoint]]
            if {[string match u_queue.* $candidate_start]} {
                set head_slack [format %.1f [get_property $candidate slack]]
                set head_start $candidate_start
                break
            }
        }

        puts $summary [join [list $gate [format %.1f $slack] $start $launch [format %.1f $capture] $pessimism \
            $setup_time [format %.1f $arrival] [format %.1f [expr {$arrival - $launch}]] $cells $head_slack \
            $head_start] \t]
        puts [format "layout trace: %-36s %6.1f ps from %s, head path %s ps from %s" $gate $slack $start \
            $head_slack $head_start]
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst_gate $gate
            set worst_head $head_start
        }
    }
    close $summary
    close $paths

    # ------------------------------------------------------------------------
    # Worst path, stage by stage
    # ------------------------------------------------------------------------
    set path [lindex [find_timing_paths -to $worst_gate/ENA -path_delay max -corner slow] 0]
    set stages [open $trace_dir/worst_enable_stages.tsv w]
    set shared [open $trace_dir/worst_enable_nets.txt w]
    puts $stages [join {pin cell unit location arrival_ps stage_ps net fanout wire_um} \t]
    set previous ""
    foreach point [get_property $path points] {
        set pin_name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        set iterm [point_iterm $pin_name]
        set inst [$iterm getInst]
        set net [$iterm getNet]
        set fanout ""
        set wire ""
        if {[$iterm isOutputSignal]} {
            set fanout [expr {[llength [$net getITerms]] - 1}]
            if {[$net getWire] ne "NULL"} {
                set wire [format %.1f [um [[$net getWire] getLength]]]
            }

            # Every load of the net, which shows what shares it
            puts $shared "[plain [$net getName]] from $pin_name"
            foreach load [$net getITerms] {
                if {![$load isOutputSignal]} {
                    set load_inst [$load getInst]
                    puts $shared [format "    %-60s %-22s %s" \
                        "[plain [$load_inst getName]]/[[$load getMTerm] getName]" \
                        [[$load_inst getMaster] getName] [location $load_inst]]
                }
            }
        }
        set stage [expr {$previous eq "" ? "" : [format %.1f [expr {$arrival - $previous}]]}]
        puts $stages [join [list $pin_name [[$inst getMaster] getName] [unit_of $inst] [location $inst] \
            [format %.1f $arrival] $stage [plain [$net getName]] $fanout $wire] \t]
        set previous $arrival
    }
    close $stages
    close $shared

    report_checks -to $worst_gate/ENA -path_delay max -corner slow -format full_clock_expanded \
        -fields {slew cap input_pins net fanout} -digits 1 > $trace_dir/worst_enable_path.rpt
    report_checks -through [get_pins $worst_head] -to $worst_gate/ENA -path_delay max -corner slow \
        -format full_clock_expanded -fields {slew cap input_pins net fanout} -digits 1 \
        > $trace_dir/worst_gate_head_path.rpt
    puts "layout trace: worst bank gate $worst_gate, [format %.1f $worst_slack] ps"
}
