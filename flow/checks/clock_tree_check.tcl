# ----------------------------------------------------------------------------
# clock_tree_check.tcl : clock insertion delay and skew at the slow corner
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set clocks           {clk clk_reg}
set insertion_limit  350.0
set skew_limit       80.0
set macro_count      19

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(CLOCK_CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "clock check: FAIL $text"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed database is extracted. An unrouted one is estimated from the
# placement, and the figures then say so.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    set parasitics "extracted routes"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate, no routes"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Flops of each clock
set sinks [dict create]
foreach clock $clocks {
    dict set sinks $clock {}
    if {[get_clocks -quiet $clock] eq ""} {
        fault "the SDC defines no clock $clock"
        continue
    }
    foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
        dict lappend sinks $clock [get_full_name $pin] flop
    }
    if {![llength [dict get $sinks $clock]]} {
        fault "no flop is clocked by $clock"
    }
}

# SRAM clock pins
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS)} {
            continue
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set name [string map {\\ ""} $name]
        if {[$iterm getNet] eq "NULL"} {
            fault "$name has no clock"
            continue
        }
        dict lappend sinks clk $name macro
        incr clocked
    }
    if {!$clocked} {
        fault "[$inst getName] has no clock pin on a net"
    }
}
if {$macros != $macro_count} {
    fault "$macros SRAMs found, expected $macro_count"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Arrivals are the late rising edges with the SDC's derates. Insertion is
# counted from the clock's own port, and skew among its own sinks.
proc measure {clock sinks} {
    global parasitics insertion_limit skew_limit

    # clk's lines keep the form that the run records quote
    set label [expr {$clock eq "clk" ? "" : "$clock "}]

    set port [get_property [get_clocks $clock] sources]
    if {[llength $port] != 1} {
        fault "$clock has [llength $port] source ports, expected 1"
        return
    }
    set start [get_property $port arrival_max_rise]
    if {![string is double -strict $start]} {
        fault "$clock has no arrival at its port ($start)"
        return
    }

    set arrivals {}
    foreach {name kind} $sinks {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            fault "no pin $name"
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e9 || $arrival < -1e9} {
            fault "$name is not reached by $clock ($arrival)"
            continue
        }
        lappend arrivals [list $name $kind [expr {$arrival - $start}]]
    }
    if {![llength $arrivals]} {
        return
    }

    # Figures
    set sorted [lsort -real -index 2 $arrivals]
    set earliest [lindex $sorted 0 2]
    set latest   [lindex $sorted end 2]
    set total 0.0
    foreach item $sorted {
        set total [expr {$total + [lindex $item 2]}]
    }
    set mean [expr {$total / [llength $sorted]}]
    set skew [expr {$latest - $earliest}]
    set flop_count [llength [lsearch -all -index 1 $sorted flop]]

    puts [format "clock check: %s, %s, %d flops and %d SRAM clock pins" $clock $parasitics $flop_count \
        [expr {[llength $sorted] - $flop_count}]]
    puts [format "clock check: %sinsertion %.1f to %.1f ps, mean %.1f ps, limit %.0f ps" \
        $label $earliest $latest $mean $insertion_limit]
    puts [format "clock check: %sskew %.1f ps, limit %.0f ps" $label $skew $skew_limit]
    foreach kind {flop macro} {
        set own [lsearch -all -inline -index 1 $sorted $kind]
        if {[llength $own]} {
            puts [format "clock check: %s%-5s %.1f to %.1f ps" $label $kind [lindex $own 0 2] [lindex $own end 2]]
        }
    }
    foreach item [lrange $sorted 0 4] {
        puts [format "clock check: %searliest %7.1f ps %s" $label [lindex $item 2] [lindex $item 0]]
    }
    foreach item [lrange $sorted end-4 end] {
        puts [format "clock check: %slatest   %7.1f ps %s" $label [lindex $item 2] [lindex $item 0]]
    }

    # Limits
    if {$latest > $insertion_limit} {
        set over 0
        foreach item $sorted {
            if {[lindex $item 2] > $insertion_limit} {
                incr over
            }
        }
        fault [format "%s insertion %.1f ps over %.0f ps at %d sinks" $clock $latest $insertion_limit $over]
    }
    if {$skew > $skew_limit} {
        fault [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
    }
}

dict for {clock own} $sinks {
    if {[get_clocks -quiet $clock] ne "" && [llength $own]} {
        measure $clock $own
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
    puts "clock check: [llength $faults] faults"
    exit 1
}
puts "clock check: passed"
