# ----------------------------------------------------------------------------
# pins.tcl : block pins by interface and edge
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $results/2_3_macros.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    return [lsort -dictionary -unique $names]
}

proc macro_x {name side} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $name} {
            set box [$inst getBBox]
            return [expr {($side eq "west" ? [$box xMin] : [$box xMax]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        }
    }
    error "no macro $name"
}

# Pins of one interface, in name order, spread evenly over a stretch of an edge
# and alternated between the edge's two layers, each on a track of its layer.
proc spread {patterns edge from to} {
    set names [port_names $patterns]
    set vertical [expr {$edge in {top bottom}}]
    set layers [expr {$vertical ? $::env(PIN_LAYERS_NORTH_SOUTH) : $::env(PIN_LAYERS_EAST_WEST)}]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [snap_to_track $layer [expr {$from + ($index + 0.5) * $step}] $vertical]
        switch $edge {
            top    { set location [list $along $::die_height] }
            bottom { set location [list $along 0] }
            left   { set location [list 0 $along] }
            right  { set location [list $::die_width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc snap_to_track {layer_name position vertical} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    lassign [expr {$vertical ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    set units [$block getDbUnitsPerMicron]
    set track [expr {round(($position * $units - $origin) / double($step))}]
    expr {($origin + $track * $step) / double($units)}
}

# ----------------------------------------------------------------------------
# North: AXI
# ----------------------------------------------------------------------------
# Read data spans the ring pair and the north ends of both bank channels, so
# stream beats drop into the ring and fill beats run south into the channels.
set read_data_west  [macro_x {u_fetch.u_ring_low.u_macro} west]
set read_data_east  [macro_x {u_banks.g_bank[4].u_high.u_macro} west]
spread {axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast axi_rdata*} top $read_data_west $read_data_east
spread {axi_ar*} top [expr {$read_data_east + 2}] [expr {$die_width - 2}]

# ----------------------------------------------------------------------------
# West: tile command
# ----------------------------------------------------------------------------
spread {tile_cmd_*} left [expr {0.3 * $die_height}] [expr {0.7 * $die_height}]

# ----------------------------------------------------------------------------
# East: triangle output
# ----------------------------------------------------------------------------
spread {tri_*} right 2 [expr {$die_height - 2}]

# ----------------------------------------------------------------------------
# South: register port, clocks, resets and scan
# ----------------------------------------------------------------------------
set middle [expr {$die_width / 2}]
spread {reg_*}                             bottom 2 [expr {0.35 * $die_width}]
spread {clk_reg rst_reg_n scan_en scan_in*} bottom [expr {0.35 * $die_width}] [expr {$middle - 2}]
spread {clk}                               bottom [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread {rst_n scan_out*}                   bottom [expr {$middle + 2}] [expr {0.65 * $die_width}]

write_db  $results/2_4_pins.odb
write_def $results/2_4_pins.def
