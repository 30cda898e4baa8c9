# ----------------------------------------------------------------------------
# gate_report.tcl : macro clock gates, their clocks and enable checks
# ----------------------------------------------------------------------------
# For every clock gate that drives SRAM clock pins: the clock arrival at its
# clock pin, its output and its macros' pins at SS, and the setup check of
# its enable at SS and the hold check at FF. A routed database is extracted,
# a placed one estimated.

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(GATE_REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# A bad input for the must-fail run: the named gate's clock pin moved to the
# clock port's net, ahead of the whole tree.
if {[info exists ::env(GATE_REPORT_MOVE)] && $::env(GATE_REPORT_MOVE) ne ""} {
    set moved [$block findInst $::env(GATE_REPORT_MOVE)]
    if {$moved eq "NULL"} {
        error "gate report: no instance $::env(GATE_REPORT_MOVE)"
    }
    set clock_pin [$moved findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm clk] getNet]
    puts "gate report: $::env(GATE_REPORT_MOVE) moved to the clock port's net"
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    puts "gate report: extracted routes"
} else {
    estimate_parasitics -placement
    puts "gate report: placement estimate, no routes"
}

proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Gates and their macros
# ----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS) || [$iterm getNet] eq "NULL"} {
            continue
        }
        # The gate drives its macros directly or through one buffer.
        set driver [net_driver [$iterm getNet]]
        if {$driver ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
            set driver [net_driver [[$driver findITerm A] getNet]]
        }
        if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} {
            error "gate report: [$inst getName] is not clocked through a clock gate"
        }
        set gate [string map {\\ ""} [$driver getName]]
        dict lappend gates $gate [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]]
    }
}
if {[dict size $gates] == 0} {
    error "gate report: no clock gate drives an SRAM clock pin"
}

# ----------------------------------------------------------------------------
# Clock arrivals at SS
# ----------------------------------------------------------------------------
set faults 0
puts [format "gate report: %-38s %-18s %8s %8s %8s %8s" gate cell clock output "macro lo" "macro hi"]
dict for {gate pins} $gates {
    set cell [get_property [get_cells $gate] ref_name]
    set clock_arrival [late_arrival $gate/CLK]
    set output_arrival [late_arrival $gate/GCLK]
    set macro_arrivals [lsort -real [lmap pin $pins {late_arrival $pin}]]
    puts [format "gate report: %-38s %-18s %8.1f %8.1f %8.1f %8.1f" $gate $cell $clock_arrival $output_arrival \
        [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
}

# ----------------------------------------------------------------------------
# Read and write clocks of the two-port macros
# ----------------------------------------------------------------------------
# A read of the word written in the same cycle relies on the two clocks
# being one edge, so they may differ by at most this much.
set port_skew_limit 10.0
set clock_pins [dict create]
dict for {gate pins} $gates {
    foreach pin $pins {
        dict lappend clock_pins [file dirname $pin] $pin
    }
}
dict for {macro pins} $clock_pins {
    if {[llength $pins] < 2} {
        continue
    }
    set arrivals [lmap pin $pins {late_arrival $pin}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "gate report: %-38s read and write clocks %5.1f ps apart, limit %.0f ps" $macro $spread \
        $port_skew_limit]
    if {$spread > $port_skew_limit} {
        puts "gate report: FAIL $macro has its clocks $spread ps apart"
        incr faults
    }
}

# ----------------------------------------------------------------------------
# Enable checks
# ----------------------------------------------------------------------------
# The gate's latch closes at the rising edge of its clock pin, so its enable
# has a setup and a hold check against that edge.
puts [format "gate report: %-38s %12s %12s" gate "setup SS" "hold FF"]
dict for {gate pins} $gates {
    set setup [get_property [lindex [find_timing_paths -to $gate/ENA -path_delay max -corner slow] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to $gate/ENA -path_delay min -corner fast] 0] slack]
    puts [format "gate report: %-38s %9.1f ps %9.1f ps" $gate $setup $hold]
    if {$setup < 0 || $hold < 0} {
        puts "gate report: FAIL $gate misses its enable check"
        incr faults
    }
}
report_checks -to [lmap gate [dict keys $gates] {get_pins $gate/ENA}] -path_delay max -corner slow \
    -fields {slew cap fanout} -digits 1
report_checks -to [lmap gate [dict keys $gates] {get_pins $gate/ENA}] -path_delay min -corner fast \
    -fields {slew cap fanout} -digits 1

puts "gate report: [dict size $gates] gates, $faults faults"
if {$faults} {
    exit 1
}
