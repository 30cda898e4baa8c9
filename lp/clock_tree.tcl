# ----------------------------------------------------------------------------
# clock_tree.tcl : both clock trees, with the macro gates on the register tree
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/clock_leaves.tcl
read_db $results/3_6_place_repair.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# The platform's clock wire value is an average over M1 to M7, and the
# trunks run on M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro gates
# ----------------------------------------------------------------------------
# Every SRAM clock pin hangs on the output of one RTL clock gate, which drives
# nothing else. Each gate's macro pins are gathered with their middle point.
set gate_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS) || [$iterm getNet] eq "NULL"} {
            continue
        }
        set drivers {}
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            }
        }
        if {[llength $drivers] != 1 || ![string match ICG* [[[lindex $drivers 0] getMaster] getName]]} {
            error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by one clock gate"
        }
        dict lappend gate_pins [lindex $drivers 0] $iterm
    }
}

set gate_master [$db findMaster $::env(MACRO_GATE_CELL)]
set pin_count 0
foreach gate [dict keys $gate_pins] {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            error "gate [$gate getName] drives [[$iterm getInst] getName] beside its macros"
        }
    }
    incr pin_count [llength [dict get $gate_pins $gate]]
}
puts "clock tree: [dict size $gate_pins] macro gates drive $pin_count SRAM clock pins"

# ----------------------------------------------------------------------------
# Macro gates off the tree
# ----------------------------------------------------------------------------
# Left on, the tree builder would balance the gates as sinks of their own and
# clock the macros one gate delay after the flops. Each gate is taken off,
# given the faster master, and put at the middle of its macros' clock pins.
set gate_nets [dict create]
foreach gate [dict keys $gate_pins] {
    set clock_pin [$gate findITerm CLK]
    dict set gate_nets $gate [$clock_pin getNet]
    $clock_pin disconnect
    $gate swapMaster $gate_master

    set sum_x 0
    set sum_y 0
    set pins [dict get $gate_pins $gate]
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
    }
    set middle_x [expr {round($sum_x / [llength $pins])}]
    set middle_y [expr {round($sum_y / [llength $pins])}]
    $gate setLocation $middle_x $middle_y
    $gate setPlacementStatus PLACED
    dict set gate_places $gate [list $middle_x $middle_y]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list                     $::env(CTS_BUFFERS) \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew                     $::env(CTS_MAX_SKEW) \
    -apply_ndr                    none

# ----------------------------------------------------------------------------
# Macro gates onto the register tree
# ----------------------------------------------------------------------------
# Each gate joins the input net of the flops' leaf buffer nearest to it, one
# level above the flops' leaf nets. A gate drives its macros through a buffer
# of its own at their pins, since no gate cell drives two 25 fF pins within
# the clock pin slew limit. The macros then see the flops' latency plus the
# gate's delay and the buffer's, less a leaf buffer's.
#
# The read and write gates of one two-port macro join the same net, so that
# the macro's two clocks differ by the two gates' and buffers' own delays
# alone.
set buffer_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set macro_taps [dict create]
set index 0
foreach gate [dict keys $gate_pins] {
    lassign [dict get $gate_places $gate] gate_x gate_y
    set macros [lsort -unique [lmap iterm [dict get $gate_pins $gate] {[$iterm getInst] getName}]]
    set best NULL
    set best_distance inf
    foreach macro $macros {
        if {[dict exists $macro_taps $macro]} {
            set best [dict get $macro_taps $macro]
            lassign [$best getLocation] x y
            set best_distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        }
    }
    if {$best eq "NULL"} {
        foreach leaf [tree_leaf_buffers [dict get $gate_nets $gate]] {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        error "no leaf buffer below [[dict get $gate_nets $gate] getName] for [$gate getName]"
    }
    foreach macro $macros {
        dict set macro_taps $macro $best
    }
    [$gate findITerm CLK] connect [[$best findITerm A] getNet]
    puts [format "clock tree: %-36s beside %-24s %6.1f um from the gate" [$gate getName] [$best getName] \
        [expr {$best_distance / double($units)}]]

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_gate_$index]
    set output [odb::dbNet_create $block clknet_gate_$index]
    $output setSigType CLOCK
    foreach iterm [dict get $gate_pins $gate] {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $output
    $buffer setLocation $gate_x $gate_y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

foreach gate [dict keys $gate_pins] {
    lassign [dict get $gate_places $gate] planned_x planned_y
    lassign [$gate getLocation] x y
    puts [format "clock tree: %-36s %-18s %6.1f um from the middle of its pins" [$gate getName] \
        [[$gate getMaster] getName] [expr {(abs($x - $planned_x) + abs($y - $planned_y)) / double($units)}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

report_cts -out_file $reports/clock_tree.rpt
report_clock_latency -scenes slow -digits 1 > $reports/clock_tree_latency.rpt
report_clock_skew -scenes slow -digits 1 >> $reports/clock_tree_latency.rpt
report_clock_latency -scenes slow -digits 1
report_clock_skew -scenes slow -digits 1
report_worst_slack -max
report_worst_slack -min

write_db  $results/4_1_clock_tree.odb
write_def $results/4_1_clock_tree.def
