# ----------------------------------------------------------------------------
# flow_check.tcl : constraints, placement, macros and supplies of a database
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(FLOW_CHECK_DB)

set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "flow check: FAIL $text"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every object query by name that comes back empty while the constraints are
# read is counted; queries of related objects may be empty by design.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_check_$command
    proc ::$command {args} [string map [list @ $command] {
        set result [::flow_check_@ {*}$args]
        if {![llength $result] && "-of_objects" ni $args && "-quiet" ni $args} {
            lappend ::unmatched "@ $args"
        }
        return $result
    }]
}

foreach sdc [list $::env(FLOW_CHECK_SDC) {*}$::env(FLOW_CHECK_EXTRA)] {
    read_sdc $sdc
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::flow_check_$command ::$command
}
foreach query $unmatched {
    fault "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# check_setup also lists endpoints that only a set_max_delay from an
# unclocked input bounds, so each listed pin must still show no slack.
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split $setup_text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} {
        continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq "" || [get_property $pin slack_max] eq "INF"} {
        fault "check_setup: $line"
    }
}

# Only the asynchronous resets go without an input delay; they are bounded by
# set_max_delay instead.
set asynchronous_inputs {rst_n rst_reg_n}
with_output_to_variable input_text {
    check_setup -verbose -no_input_delay
}
foreach port [regexp -all -inline {\S+} $input_text] {
    if {[get_ports -quiet $port] ne "" && $port ni $asynchronous_inputs} {
        fault "input without a delay: $port"
    }
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    fault "illegal placement: $message"
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] &&
            [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
            fault "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    fault "no macro found"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fault "$open_supplies supply pins are on no supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "supply $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
    puts "flow check: [llength $faults] faults"
    exit 1
}
puts "flow check: passed ([file tail $::env(FLOW_CHECK_SDC)])"
