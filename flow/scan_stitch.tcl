# ----------------------------------------------------------------------------
# scan_stitch.tcl : chains by location and the scan enable tree
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $results/3_1_global_place.odb
read_sdc $::env(SDC_FUNC)

set db    [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set core_flops     [scan_flops clk]
set register_flops [scan_flops clk_reg]
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
if {[llength $core_flops] + [llength $register_flops] != $scan_total} {
    error "[expr {$scan_total - [llength $core_flops] - [llength $register_flops]}] scan flops are clocked by neither clock"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each chain takes a vertical stripe with an equal share of the flops. It runs
# north through the stripe's west half and back south through its east half,
# in bands of a few rows, so both of its ends lie near the south pins.
set band [expr {round($::env(SCAN_BAND_HEIGHT) * [$block getDbUnitsPerMicron])}]

proc by_x {a b} { expr {[lindex [center $a] 0] - [lindex [center $b] 0]} }

proc serpentine {flops upward} {
    global band
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc stripe_order {flops} {
    set sorted [lsort -command by_x $flops]
    set half [expr {[llength $sorted] / 2}]
    concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
           [serpentine [lrange $sorted $half end] 0]
}

# A chain must not end on a synchronizer's first stage, nor have one feed its
# last flop, so such a flop near the end trades places with an earlier one.
proc first_stage {inst} {
    string match *stage1_q* [$inst getName]
}

proc clear_end {chain} {
    for {set end [expr {[llength $chain] - 1}]} {$end >= [llength $chain] - 2} {incr end -1} {
        if {![first_stage [lindex $chain $end]]} {
            continue
        }
        for {set other [expr {[llength $chain] - 3}]} {$other >= 0} {incr other -1} {
            if {![first_stage [lindex $chain $other]]} {
                set swap [lindex $chain $other]
                lset chain $other [lindex $chain $end]
                lset chain $end $swap
                break
            }
        }
    }
    return $chain
}

set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set sorted [lsort -command by_x $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $sorted] / $core_chains}]
    set last  [expr {($chain + 1) * [llength $sorted] / $core_chains - 1}]
    lappend chains [clear_end [stripe_order [lrange $sorted $first $last]]]
}
lappend chains [clear_end [stripe_order $register_flops]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SI of each flop takes QN of the one before, so the data inverts at every stage.
set index 0
foreach chain $chains {
    [[lindex $chain 0] findITerm SI] connect [port_net scan_in\[$index\]]
    for {set position 1} {$position < [llength $chain]} {incr position} {
        set previous [[lindex $chain [expr {$position - 1}]] findITerm QN]
        if {[$previous getNet] eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain${index}_$position]
            $previous connect $net
        }
        [[lindex $chain $position] findITerm SI] connect [$previous getNet]
    }

    # The port's tie and buffer from synthesis are rewired to the last flop.
    set last [[lindex $chain end] findITerm QN]
    if {[$last getNet] eq "NULL"} {
        $last connect [odb::dbNet_create $block scan_chain${index}_end]
    }
    set out_bterm [$block findBTerm scan_out\[$index\]]
    set out_net [$out_bterm getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set driver_inst [expr {$driver ne "NULL" ? [$driver getInst] : "NULL"}]
    if {$driver_inst ne "NULL" && [string match BUF* [[$driver_inst getMaster] getName]]} {
        [$driver_inst findITerm A] connect [$last getNet]
    } else {
        $out_bterm disconnect
        $out_bterm connect [$last getNet]
    }

    puts [format "scan chain %d: %5d flops, from %s to %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

# Ties left without a load after the rewiring go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Every SE pin of the flops and clock gates is a leaf. Leaves are split by the
# median of their longer side into groups, each group gets a buffer at its
# centre, and the buffers are grouped the same way up to the port.
set enable_net [port_net scan_en]
set leaves {}
foreach iterm [$enable_net getITerms] {
    lappend leaves $iterm
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend leaves [$inst findITerm SE]
    }
}
foreach iterm $leaves {
    $iterm disconnect
}

proc iterm_point {iterm} {
    center [$iterm getInst]
}

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex [iterm_point $item] 0 }]
    set ys [lmap item $items { lindex [iterm_point $item] 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [iterm_point $a] $axis] - [lindex [iterm_point $b] $axis]}
    }} $axis] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_groups [lrange $sorted $half end] $limit]
}

set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set level 0
set count 0
while {[llength $leaves] > 1} {
    set inputs {}
    foreach group [split_groups $leaves $::env(SCAN_ENABLE_FANOUT)] {
        set xs [lmap item $group { lindex [iterm_point $item] 0 }]
        set ys [lmap item $group { lindex [iterm_point $item] 1 }]
        set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$count]
        set net [odb::dbNet_create $block scan_enable_${level}_$count]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            $item connect $net
        }
        $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr count
    }
    set leaves $inputs
    incr level
}
[lindex $leaves 0] connect $enable_net
puts "scan enable tree: $count buffers in $level levels"

global_connect

write_db  $results/3_2_scan_stitch.odb
write_def $results/3_2_scan_stitch.def
