# ----------------------------------------------------------------------------
# probe.tcl : a routed database timed at the slow corner, endpoints by unit
# ----------------------------------------------------------------------------
# Reads PROBE_DB with the SDC in PROBE_SDC, extracts the routes, and writes to
# PROBE_REPORT how many setup endpoints are negative, by how much, by unit and
# by the kind of start point (flop, SRAM, port), with the worst paths.

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

set report [open $::env(PROBE_REPORT) w]
proc out {text} {
    global report
    puts $report $text
    puts $text
}

set macros {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}

# Unit of a pin: the first level of its instance name, or "port".
proc unit_of {pin} {
    if {[$pin instance] eq "NULL" || [get_full_name [$pin instance]] eq ""} {
        return port
    }
    set name [get_full_name [$pin instance]]
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

proc kind_of {pin} {
    global macros
    if {[$pin instance] eq "NULL" || [get_full_name [$pin instance]] eq ""} {
        return port
    }
    set master [get_name [get_lib_cells -of_objects [$pin instance]]]
    if {[lsearch -exact $macros $master] >= 0} {
        return sram
    }
    return flop
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max 0.0 -sort_by_slack]
set count [llength $paths]
out [format "probe: %d setup endpoints negative at %s" $count $::env(PROBE_SDC)]
out [format "probe: worst setup slack %.1f ps, total negative %.1f ps" \
         [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

array set by_unit {}
array set worst_unit {}
array set by_start {}
array set bins {}
foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set end [$path endpoint]
    set start [$path startpoint]
    set unit [unit_of $end]
    set key "[kind_of $start]>[unit_of $start] to [kind_of $end]"
    incr by_unit($unit)
    incr by_start($key)
    if {![info exists worst_unit($unit)] || $slack < $worst_unit($unit)} {
        set worst_unit($unit) $slack
    }
    set bin [expr {int(floor($slack / 25.0)) * 25}]
    incr bins($bin)
}

out "probe: negative endpoints by unit (count, worst ps)"
foreach unit [lsort [array names by_unit]] {
    out [format "  %-18s %6d %9.1f" $unit $by_unit($unit) $worst_unit($unit)]
}
out "probe: negative endpoints by start (kind>unit) and end kind"
foreach key [lsort [array names by_start]] {
    out [format "  %-28s %6d" $key $by_start($key)]
}
out "probe: negative endpoints by slack (25 ps bins, lower edge)"
foreach bin [lsort -integer [array names bins]] {
    out [format "  %6d %6d" $bin $bins($bin)]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
close $report
report_checks -path_delay max -group_path_count 8 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $::env(PROBE_REPORT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(PROBE_REPORT)
