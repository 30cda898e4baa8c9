# ----------------------------------------------------------------------------
# enable_probe.tcl : macro enable paths of a routed database
# ----------------------------------------------------------------------------
# Reads PROBE_ODB with PROBE_SPEF at the slow corner and the SDC in PROBE_SDC,
# and reports the worst setup path into each macro's enable pins and the
# clock arrival at each macro's clock pins.

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                   SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib} {
        read_liberty $library_dir/asap7sc7p5t_[string map [list @ ${vt}_SS] $group]
    }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $library_dir/$macro.lib
}

read_db $::env(PROBE_ODB)
read_spef $::env(PROBE_SPEF)
# The SDC written by sign-off is in ns and pF, the libraries in ps and fF.
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(PROBE_SDC)

# ---------------------------------------------------------------- enable pins
foreach pattern {*/ce_in */wen_in */ren_in */ENA} {
    foreach pin [get_pins -hierarchical $pattern] {
        set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
        if {[llength $path] == 0} {
            puts [format "ENABLE %-50s unconstrained" [get_full_name $pin]]
            continue
        }
        if {[catch {set slack [get_property $path slack]}]} {
            puts [format "ENABLE %-50s no slack" [get_full_name $pin]]
            continue
        }
        set start [get_full_name [get_property $path startpoint]]
        puts [format "ENABLE %-50s slack %7.1f ps from %s" [get_full_name $pin] [expr {$slack * 1000}] $start]
    }
}

# Worst path into a bank's enable, in full
report_checks -to [get_pins -hierarchical u_banks*/ce_in] -path_delay max -fields {fanout cap slew} -digits 1

# ---------------------------------------------------------------- clock pins
foreach pattern {*/clk */rclk */wclk} {
    foreach pin [get_pins -hierarchical $pattern] {
        if {![string match *u_macro/* [get_full_name $pin]]} continue
        set rise [get_property $pin arrival_max_rise]
        puts [format "CLOCK  %-50s arrival %7.1f ps" [get_full_name $pin] [expr {$rise * 1000}]]
    }
}
