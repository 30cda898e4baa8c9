# ----------------------------------------------------------------------------
# spares.tcl : tied spare gates and flops beside the ECO units
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/clock_leaves.tcl
read_db $results/4_3_shift_hold.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc master {name} {
    set found [[ord::get_db] findMaster ${name}_ASAP7_75t_$::env(SPARE_VT)]
    if {$found eq "NULL"} {
        error "no cell ${name}_ASAP7_75t_$::env(SPARE_VT)"
    }
    return $found
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Spares by unit
# ----------------------------------------------------------------------------
# Each unit's spares stand in a small grid at the median of its cells, found
# by instance name. Every gate input is tied low, so the gates are quiet and
# keep their place under dont_touch. The flops stay free of dont_touch so that
# later repairs and the tree may treat them as flops, and take their clock
# from the nearest leaf of the clk tree, with D, SI and SE tied low.
set step      [expr {round(2.0 * $units)}]
set leaves    [tree_leaf_buffers [[$block findBTerm clk] getNet]]
set spares    {}

foreach unit $::env(SPARE_UNITS) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 100} {
        error "unit $unit has [llength $xs] cells"
    }
    set center_x [median $xs]
    set center_y [median $ys]
    puts [format "spares: %s has %d cells, median at %.1f %.1f um" $unit [llength $xs] \
        [expr {$center_x / double($units)}] [expr {$center_y / double($units)}]]

    set tie [odb::dbInst_create $block [master TIELOx1] spare_${unit}_tie]
    set low [odb::dbNet_create $block spare_${unit}_low]
    [$tie findITerm L] connect $low
    place_near $tie $center_x $center_y

    set best NULL
    set best_distance inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no leaf of the clk tree"
    }
    set clock_net [[$best findITerm Y] getNet]

    set index 0
    foreach cell [concat $::env(SPARE_GATES) $::env(SPARE_FLOPS)] {
        set inst [odb::dbInst_create $block [master $cell] spare_${unit}_$index]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
        set column [expr {$index % 6 - 3}]
        set row    [expr {$index / 6 - 1}]
        place_near $inst [expr {$center_x + $column * $step}] [expr {$center_y + $row * $step}]
        if {$cell ni $::env(SPARE_FLOPS)} {
            lappend spares [$inst getName]
        }
        puts [format "spares: %-24s %s" [$inst getName] [[$inst getMaster] getName]]
        incr index
    }
}
global_connect

foreach name $spares {
    set_dont_touch [get_cells $name]
}

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

write_db  $results/4_4_spares.odb
write_def $results/4_4_spares.def
