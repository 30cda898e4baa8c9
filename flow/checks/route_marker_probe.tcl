# ----------------------------------------------------------------------------
# route_marker_probe.tcl : one planted short on a routed database
# ----------------------------------------------------------------------------

read_db $::env(ROUTE_PROBE_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $::env(ROUTE_PROBE_LAYER)]
set core  [$block getCoreArea]
set inset [expr {10 * $units}]

proc routed {net} {
    expr {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"}
}

# ----------------------------------------------------------------------------
# Victim wire
# ----------------------------------------------------------------------------
# The first signal wire on the layer at least 1 um long and 10 um inside the
# core, so that the check box meets neither the pins nor the core ring.
set victim ""
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {![routed $net]} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
            continue
        }
        if {max([$shape getDX], [$shape getDY]) < $units
            || [$shape xMin] < [$core xMin] + $inset || [$shape xMax] > [$core xMax] - $inset
            || [$shape yMin] < [$core yMin] + $inset || [$shape yMax] > [$core yMax] - $inset} {
            continue
        }
        set victim $net
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
    }
    if {$victim ne ""} {
        break
    }
}
if {$victim eq ""} {
    error "route marker probe: no wire on $::env(ROUTE_PROBE_LAYER) of 1 um or more inside the core"
}

set aggressor ""
foreach net [$block getNets] {
    if {$net ne $victim && [routed $net]} {
        set aggressor $net
        break
    }
}

lassign $box x1 y1 x2 y2
set check_box [list [expr {$x1 - $units}] [expr {$y1 - $units}] [expr {$x2 + $units}] [expr {$y2 + $units}]]

# ----------------------------------------------------------------------------
# Check before and after the short
# ----------------------------------------------------------------------------
drt::check_drc -output_file $::env(ROUTE_PROBE_CLEAN) -box $check_box

# The aggressor gets a wire along the victim's centre line, as long as the
# victim's segment and on the same layer.
set half [expr {[$layer getWidth] / 2}]
if {[$layer getDirection] eq "VERTICAL"} {
    set x [expr {($x1 + $x2) / 2}]
    set points [list $x [expr {$y1 + $half}] $x [expr {$y2 - $half}]]
} else {
    set y [expr {($y1 + $y2) / 2}]
    set points [list [expr {$x1 + $half}] $y [expr {$x2 - $half}] $y]
}
set encoder [odb::dbWireEncoder]
$encoder append [$aggressor getWire]
$encoder newPath $layer ROUTED
$encoder addPoint {*}[lrange $points 0 1]
$encoder addPoint {*}[lrange $points 2 3]
$encoder end

puts [format "route marker probe: %s laid over %s on %s at (%.3f, %.3f) - (%.3f, %.3f)" \
          [$aggressor getName] [$victim getName] [$layer getName] \
          [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] \
          [expr {$x2 / double($units)}] [expr {$y2 / double($units)}]]

drt::check_drc -output_file $::env(ROUTE_PROBE_REPORT) -box $check_box

write_db $::env(ROUTE_PROBE_RESULT)
