# ----------------------------------------------------------------------------
# clock_tree.tcl : both clock trees, with the SRAMs on the register tree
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

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# Left on, the tree builder gives the SRAMs a macro tree of their own, clocked
# well before the flops. They are hung on the register tree afterwards.
set macro_pins {}
set pin_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS) && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm [$iterm getNet]
            $iterm disconnect
            incr pin_count
        }
    }
    if {[llength $pins]} {
        lappend macro_pins $inst $pins
    }
}
puts "clock tree: $pin_count SRAM clock pins of [expr {[llength $macro_pins] / 2}] SRAMs taken off"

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
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own, beside the leaf buffer of flops that
# stands nearest to its clock pins, so that it sees the flops' latency. On the
# leaf net itself its pins (25 fF each) would slow those flops.
set macro_buffer [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach {inst pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set net [lindex $pins 1]
    set best NULL
    set best_distance inf
    foreach leaf [tree_leaf_buffers $net] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no leaf buffer below [$net getName] for [$inst getName]"
    }

    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set output [odb::dbNet_create $block clknet_macro_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach {iterm former} $pins {
        $iterm connect $output
    }
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %-36s beside %-24s %6.1f um from the pin" [$inst getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}
global_connect

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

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
