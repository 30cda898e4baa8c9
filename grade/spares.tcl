# ----------------------------------------------------------------------------
# spares.tcl : spare groups of the 1.0 GHz grade, by unit and by edge
# ----------------------------------------------------------------------------
# As flow/spares.tcl, which serves the 850 MHz grade, with a group beside each
# interface edge as well: SPARE_EDGES lists EDGE:PATTERNS, and each such group
# stands at the median of those ports along the edge, SPARE_EDGE_INSET um
# inside the core.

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
# Spare groups
# ----------------------------------------------------------------------------
set step      [expr {round(2.0 * $units)}]
set leaves    [tree_leaf_buffers [[$block findBTerm clk] getNet]]
set spares    {}

# One group: a tie cell, the gates and the flops in a grid around the centre,
# each flop clocked from the nearest leaf of the clk tree.
proc place_group {group center_x center_y} {
    global block step leaves spares

    set tie [odb::dbInst_create $block [master TIELOx1] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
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
        set inst [odb::dbInst_create $block [master $cell] spare_${group}_$index]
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

# ----------------------------------------------------------------------------
# Groups by unit
# ----------------------------------------------------------------------------
# Each unit's spares stand at the median of its cells, found by instance name.
# Every gate input is tied low, so the gates are quiet and keep their place
# under dont_touch. The flops stay free of dont_touch so that later repairs and
# the tree may treat them as flops, with D, SI and SE tied low.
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
    place_group $unit $center_x $center_y
}

# ----------------------------------------------------------------------------
# Groups by edge
# ----------------------------------------------------------------------------
# The ports of an interface give the place along their edge; the group stands
# SPARE_EDGE_INSET um inside the core from that edge, and legalization moves a
# cell that falls on a macro or its halo to the nearest free site.
set core  [$block getCoreArea]
set inset [expr {round($::env(SPARE_EDGE_INSET) * $units)}]
foreach entry $::env(SPARE_EDGES) {
    lassign [split $entry :] edge patterns
    set along {}
    foreach bterm [$block getBTerms] {
        foreach pattern [split $patterns ,] {
            if {[string match $pattern [$bterm getName]]} {
                lassign [$bterm getFirstPinLocation] found x y
                lappend along [expr {$edge in {north south} ? $x : $y}]
                break
            }
        }
    }
    if {![llength $along]} {
        error "no port matches $patterns"
    }
    set position [median $along]
    switch $edge {
        north   { set center_x $position; set center_y [expr {[$core yMax] - $inset}] }
        south   { set center_x $position; set center_y [expr {[$core yMin] + $inset}] }
        west    { set center_x [expr {[$core xMin] + $inset}]; set center_y $position }
        east    { set center_x [expr {[$core xMax] - $inset}]; set center_y $position }
        default { error "unknown edge $edge" }
    }
    puts [format "spares: %s edge, %d ports of %s, group at %.1f %.1f um" $edge [llength $along] $patterns \
        [expr {$center_x / double($units)}] [expr {$center_y / double($units)}]]
    place_group $edge $center_x $center_y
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
