# ----------------------------------------------------------------------------
# scan_swap.tcl : every DFFHQN becomes an SDFH of the same size
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $results/2_1_floorplan.odb

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# SDFH has D, CLK and QN like DFFHQN, so the functional polarity is kept, and
# SE and SI stay open until the chains are stitched after global placement.
# The scan path itself inverts at every stage because only QN is available.
set db    [ord::get_db]
set block [ord::get_db_block]
set swapped [dict create]

foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
    puts [format "scan swap: %6d %s" $count $master]
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "$left flops without a scan twin are left"
}

write_db  $results/2_2_scan_swap.odb
write_def $results/2_2_scan_swap.def
