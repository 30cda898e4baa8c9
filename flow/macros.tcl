# ----------------------------------------------------------------------------
# macros.tcl : bank cluster, ring pair and queue macro
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $results/2_2_scan_swap.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_west  [expr {[$core xMin] / double($units)}]
set core_south [expr {[$core yMin] / double($units)}]
set core_east  [expr {[$core xMax] / double($units)}]
set core_north [expr {[$core yMax] / double($units)}]

set halo [expr {$::env(MACRO_HALO)}]

# Instances of one master whose names fit a pattern, keyed by the pattern's groups.
proc find_macros {master_name pattern} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp $pattern $name -> first second]} {
            dict set found [string trim "$first $second"] $inst
        }
    }
    return $found
}

proc place {inst x y orientation} {
    global halo units
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set margin [expr {round($halo * $units)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Bank cluster
# ----------------------------------------------------------------------------
# Four columns of four, west to east: C1 (pins east), channel A, C2 (pins
# west), C3 (pins east), channel B, C4 (pins west). Every macro pin is on its
# west edge, so MY faces a column east. Bank k has its low half in C1 and its
# high half in C2 at row k; banks 4 to 7 take C3 and C4 the same way.
set banks [find_macros fakeram7_128x64 {^u_banks\.g_bank\[(\d+)\]\.u_(low|high)\.u_macro$}]
if {[dict size $banks] != 16} {
    error "expected 16 bank macros, found [dict size $banks]"
}
set bank_master  [[lindex [dict values $banks] 0] getMaster]
set bank_width   [expr {[$bank_master getWidth]  / double($units)}]
set bank_height  [expr {[$bank_master getHeight] / double($units)}]
set channel      [expr {$::env(BANK_CHANNEL_WIDTH)}]

set cluster_east  [expr {$core_east - $::env(CLUSTER_EAST_SPACE)}]
set cluster_west  [expr {$cluster_east - 4 * $bank_width - 2 * $channel}]
# Stacked banks stand a small gap apart: abutted, the lowest pin of the upper
# bank has no room for the wide-metal spacing to the lower bank's obstruction.
set row_gap       [expr {$::env(BANK_ROW_GAP)}]
set cluster_north [expr {$core_north - $::env(CLUSTER_NORTH_SPACE)}]
set cluster_south [expr {$cluster_north - 4 * $bank_height - 3 * $row_gap}]

set column_x [list \
    $cluster_west \
    [expr {$cluster_west + $bank_width + $channel}] \
    [expr {$cluster_west + 2 * $bank_width + $channel}] \
    [expr {$cluster_west + 3 * $bank_width + 2 * $channel}]]
set column_orientation {MY R0 MY R0}

dict for {key inst} $banks {
    lassign $key bank half
    set column [expr {2 * ($bank / 4) + ($half eq "high")}]
    set row    [expr {$bank % 4}]
    place $inst [lindex $column_x $column] [expr {$cluster_south + $row * ($bank_height + $row_gap)}] \
        [lindex $column_orientation $column]
}

# ----------------------------------------------------------------------------
# Pending queue
# ----------------------------------------------------------------------------
# South of the cluster, centred on the line where C2 and C3 meet, pins west
# toward the head logic at the mouth of channel A.
set queue [find_macros fakeregfile_64x64 {^u_queue\.u_store\.u_macro()()$}]
if {[dict size $queue] != 1} {
    error "expected one queue macro, found [dict size $queue]"
}
set queue_inst   [lindex [dict values $queue] 0]
set queue_width  [expr {[[$queue_inst getMaster] getWidth]  / double($units)}]
set queue_height [expr {[[$queue_inst getMaster] getHeight] / double($units)}]
place $queue_inst [expr {[lindex $column_x 2] - $queue_width / 2}] \
    [expr {$cluster_south - 2 * $halo - $queue_height}] R0

# ----------------------------------------------------------------------------
# Stream ring
# ----------------------------------------------------------------------------
# The two halves stand in the north-west under the AXI read data pins and face
# each other across the stream fetch logic.
set ring [find_macros fakeregfile_128x64 {^u_fetch\.u_ring_(low|high)\.u_macro()$}]
if {[dict size $ring] != 2} {
    error "expected two ring macros, found [dict size $ring]"
}
set ring_master [[dict get $ring low] getMaster]
set ring_width  [expr {[$ring_master getWidth]  / double($units)}]
set ring_height [expr {[$ring_master getHeight] / double($units)}]
set ring_west   [expr {$core_west + $::env(RING_WEST_SPACE)}]
set ring_south  [expr {$core_north - $::env(RING_NORTH_SPACE) - $ring_height}]

place [dict get $ring low]  $ring_west $ring_south MY
place [dict get $ring high] [expr {$ring_west + $ring_width + $::env(RING_CHANNEL_WIDTH)}] $ring_south R0

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        puts [format "macro %-36s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
}

write_db  $results/2_3_macros.odb
write_def $results/2_3_macros.def
