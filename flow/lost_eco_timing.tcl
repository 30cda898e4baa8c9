# ----------------------------------------------------------------------------
# lost_eco_timing.tcl : timing of release 1.5's new paths
# ----------------------------------------------------------------------------

set reports $::env(LOST_TIMING_REPORTS)
set mode    $::env(LOST_TIMING_MODE)

source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(LOST_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(LOST_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Endpoints of the new nets
# ----------------------------------------------------------------------------
# Every register input that a new net reaches, directly or through the new
# gates, and the SI pin that the chain now takes from the LOST flop.
set endpoints {}
set drivers   {}
foreach net [$block getNets] {
    if {![string match eco_lost_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend drivers $name
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend endpoints "[[$iterm getInst] getName]/SI"
            }
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend endpoints $name
        }
    }
}
if {![llength $endpoints]} {
    error "lost timing: no net named eco_lost_* reaches a register"
}

set report $reports/lost_timing_$mode.rpt
file delete $report
foreach endpoint [lsort -unique $endpoints] {
    foreach {corner side check} {slow max setup fast min hold} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -to [get_pins $endpoint]]
        if {![llength $paths]} {
            puts [format "lost timing: %-5s %-5s %-40s unconstrained" $mode $check $endpoint]
            continue
        }
        set path  [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        puts [format "lost timing: %-5s %-5s %-40s slack %7.1f ps from %s" $mode $check $endpoint \
                  [get_property $path slack] $start]
        report_checks -path_delay $side -scenes $corner -to [get_pins $endpoint] -fields {slew cap} \
            -digits 1 >> $report
    }
}

# ----------------------------------------------------------------------------
# Slew and load of the new drivers
# ----------------------------------------------------------------------------
foreach driver [lsort -unique $drivers] {
    set pin [get_pins $driver]
    set net [get_nets -of_objects $pin]
    puts [format "lost timing: %-5s drive %-24s slew %6.1f ps, load %5.1f fF on %s" $mode $driver \
              [get_property $pin slew_max] [get_property $net capacitance] \
              [get_full_name $net]]
}
