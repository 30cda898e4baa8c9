# ----------------------------------------------------------------------------
# lost_eco.tcl : LOST bit and ID revision on release 1.4's spares
# ----------------------------------------------------------------------------

set results $::env(LOST_ECO_RESULTS)
set reports $::env(LOST_ECO_REPORTS)
set final   $::env(LOST_ECO_FINAL)

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/summary.tcl
read_db $::env(LOST_ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(LOST_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set touched {}
set taken   {}

proc micron {value} {
    format %.1f [expr {$value / double($::units)}]
}

proc touch {net} {
    if {$net ne "NULL" && [$net getName] ni $::touched} {
        lappend ::touched [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc cell_type {inst} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""
}

proc expect_type {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [cell_type $inst]]} {
            return $inst
        }
    }
    error "lost eco: [$inst getName] is a [cell_type $inst], not $patterns"
}

# The one instance whose name, without escapes, starts with the prefix.
proc find_inst {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "lost eco: [llength $found] instances named $prefix*"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "lost eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "lost eco: net [$net getName] has no driving cell"
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Inversions from a flop's QN to a net over buffers and inverters, or -1 when
# the net does not come from that flop.
proc inversions_from {net flop} {
    set count 0
    while {1} {
        set inst [driver $net]
        if {$inst eq $flop} {
            return [expr {$count + 1}]
        }
        switch -glob [cell_type $inst] {
            INV*    { incr count; set net [pin_net $inst A] }
            BUF*    { set net [pin_net $inst A] }
            default { return -1 }
        }
    }
}

# A NAND2 of two AND4 decodes of the register address flops.
proc expect_address_nand {net} {
    set nand [expect_type [driver $net] {NAND2x*}]
    foreach pin {A B} {
        set decode [expect_type [driver [pin_net $nand $pin]] {AND4x*}]
        set address_inputs 0
        foreach input {A B C D} {
            set source [driver [pin_net $decode $input]]
            if {[string match INV* [cell_type $source]]} {
                set source [driver [pin_net $source A]]
            }
            if {[string first u_reg_port.addr_in_q [$source getName]] == 0} {
                incr address_inputs
            }
        }
        if {$address_inputs < 3} {
            error "lost eco: [$decode getName] is not an address decode"
        }
    }
    return $net
}

# ----------------------------------------------------------------------------
# Error reports and the first error
# ----------------------------------------------------------------------------
# error_valid_q loads rst_n & capture, where capture is the OA21
# (clear | !valid) & (s | f), and s | f is an AO32 whose B terms are the
# stream report and whose A terms make up the fill report.
set valid_flop   [find_inst u_reg_file.error_valid_q]
set valid_n      [pin_net $valid_flop QN]
set valid_and    [expect_type [driver [pin_net $valid_flop D]] {AND2x*}]
set capture      ""
set core_reset   ""
foreach pin {A B} {
    set net [pin_net $valid_and $pin]
    if {[string match OA21x* [cell_type [driver $net]]]} {
        set capture $net
    } else {
        set core_reset $net
    }
}
if {$capture eq "" || $core_reset eq ""} {
    error "lost eco: no capture term at [$valid_and getName]"
}
set reset_flop [find_inst u_rst_sync.stage2_q]
if {[inversions_from $core_reset $reset_flop] % 2 != 0} {
    error "lost eco: [$core_reset getName] is not the active-low core reset"
}

set capture_gate [driver $capture]
if {[pin_net $capture_gate A2] eq $valid_n} {
    set clear [pin_net $capture_gate A1]
} elseif {[pin_net $capture_gate A1] eq $valid_n} {
    set clear [pin_net $capture_gate A2]
} else {
    error "lost eco: [$capture_gate getName] does not take VALID"
}
set any_report [pin_net $capture_gate B]
set any_gate   [expect_type [driver $any_report] {AO32x*}]
set stream     [pin_net $any_gate B1]
if {[pin_net $any_gate B2] ne $stream} {
    error "lost eco: [$any_gate getName] B terms differ"
}
set fill_terms [lmap pin {A1 A2 A3} { pin_net $any_gate $pin }]
expect_type [driver $clear] {AND4x*}

set capture_n ""
foreach iterm [input_loads $capture] {
    if {[string match INV* [cell_type [$iterm getInst]]]} {
        set capture_n [pin_net [$iterm getInst] Y]
    }
}
if {$capture_n eq ""} {
    error "lost eco: capture has no inverter"
}

# ----------------------------------------------------------------------------
# Read data ahead of the hold register
# ----------------------------------------------------------------------------
# Bit 4's D is NOR2(!hold_ok, !value), bit 8's D is INV(AO32(.., addr_00 inv,
# !hold_ok)) and bit 9's D is INV(AO21(.., !hold_ok)).
set hold_4  [find_inst {u_reg_file.rdata_hold_q[4]}]
set hold_8  [find_inst {u_reg_file.rdata_hold_q[8]}]
set hold_9  [find_inst {u_reg_file.rdata_hold_q[9]}]

set d4      [pin_net $hold_4 D]
set d4_gate [expect_type [driver $d4] {NOR2x*}]
set hold_ok ""
foreach pin {A B} {
    set source [driver [pin_net $d4_gate $pin]]
    if {[string match INV* [cell_type $source]]} {
        set hold_ok [pin_net $source A]
    }
}
if {$hold_ok eq ""} {
    error "lost eco: no hold term at [$d4_gate getName]"
}
expect_type [driver $hold_ok] {AND2x*}

set d8      [pin_net $hold_8 D]
set d8_mux  [expect_type [driver [pin_net [expect_type [driver $d8] {INV*}] A]] {AO32x*}]
set address_00_n [expect_address_nand [pin_net $d8_mux A3]]

set d9_inverter [expect_type [driver [pin_net $hold_9 D]] {INV*}]
set d9_n        [pin_net $d9_inverter A]
set hold_ok_n   [pin_net [expect_type [driver $d9_n] {AO21x*}] B]
if {[pin_net [expect_type [driver $hold_ok_n] {INV*}] A] ne $hold_ok} {
    error "lost eco: [$hold_ok_n getName] is not the inverse of [$hold_ok getName]"
}

set clear_gate   [driver $clear]
set address_18_n ""
set decodes      [lmap pin {A B C D} { pin_net $clear_gate $pin }]
foreach decode $decodes {
    foreach iterm [input_loads $decode] {
        set gate [$iterm getInst]
        if {[string match NAND2x* [cell_type $gate]] && [pin_net $gate A] in $decodes
            && [pin_net $gate B] in $decodes} {
            set address_18_n [pin_net $gate Y]
        }
    }
}
if {$address_18_n eq ""} {
    error "lost eco: no address decode beside [$clear_gate getName]"
}
expect_address_nand $address_18_n

foreach {label net} [list capture $capture rst_n $core_reset clear $clear any_report $any_report \
                         capture_n $capture_n stream $stream fill_a1 [lindex $fill_terms 0] \
                         fill_a2 [lindex $fill_terms 1] fill_a3 [lindex $fill_terms 2] \
                         address_18_n $address_18_n address_00_n $address_00_n hold_ok $hold_ok \
                         hold_ok_n $hold_ok_n bit4_d $d4 bit8_d $d8 bit9_d_n $d9_n] {
    puts [format "lost eco: tap %-13s %s" $label [$net getName]]
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# A free spare has no output net. Of the free spares of the cell in the
# group, the one nearest the pins it will connect is taken.
proc net_centre {nets} {
    set xs 0
    set ys 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    list [expr {$xs / $count}] [expr {$ys / $count}]
}

proc take_spare {group cell nets} {
    lassign [net_centre $nets] centre_x centre_y
    set best NULL
    set best_distance inf
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_${group}_\\d+$" [$inst getName]] || [cell_type $inst] ne $cell
            || [$inst getName] in $::taken} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "lost eco: no free $cell in group $group"
    }
    lappend ::taken [$best getName]
    $best setDoNotTouch 0
    return $best
}

# Moves a pin of a spare from its tie net to a net.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Distance from a cell to the nearest other pin of a net.
proc reach {inst net} {
    lassign [$inst getLocation] x y
    set best inf
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    return $best
}

set edits {}

# One gate on a spare, its output on a new net
proc spare_gate {group cell function output inputs} {
    set gate [take_spare $group $cell [dict values $inputs]]
    dict for {pin net} $inputs {
        rewire $gate $pin $net
    }
    set net [odb::dbNet_create $::block $output]
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    touch $net
    set far 0
    foreach input [lsort -unique [dict values $inputs]] {
        set far [expr {max($far, [reach $gate $input])}]
    }
    lappend ::edits [list [$gate getName] $cell $function [micron $far]]
    return $net
}

# ----------------------------------------------------------------------------
# LOST register and its next state, west group
# ----------------------------------------------------------------------------
set lost_flop [take_spare west SDFHx1 [list $any_report $stream]]
set lost_n    [odb::dbNet_create $block eco_lost_q_n]
[$lost_flop findITerm QN] connect $lost_n
touch $lost_n

set fill_pair_n   [spare_gate west NAND2x1 "fill pair inv" eco_lost_fill_pair_n \
                       [list A [lindex $fill_terms 0] B [lindex $fill_terms 1]]]
set fill_stream_n [spare_gate west NAND2x1 "fill and stream inv" eco_lost_fill_stream_n \
                       [list A [lindex $fill_terms 2] B $stream]]
set both          [spare_gate west NOR2x1 "s & f" eco_lost_both \
                       [list A $fill_pair_n B $fill_stream_n]]
set lost          [spare_gate west INVx2 "lost" eco_lost_q [list A $lost_n]]
set clear_n       [spare_gate west INVx2 "clear inv" eco_lost_clear_n [list A $clear]]
set held          [spare_gate west AO22x1 "dropped or kept" eco_lost_held \
                       [list A1 $any_report A2 $capture_n B1 $lost B2 $clear_n]]
set lost_next     [spare_gate west AO22x1 "lost next" eco_lost_next \
                       [list A1 $core_reset A2 $both B1 $core_reset B2 $held]]
rewire $lost_flop D $lost_next

# ----------------------------------------------------------------------------
# Read data, south group
# ----------------------------------------------------------------------------
# The flop's QN stays local. The 80 um run to the south group starts at the
# west INVx2 and ends at a south one, since the x1 flop would give close to
# 300 ps of slew over that wire.
set lost_south_n [spare_gate south INVx2 "lost inv" eco_lost_south_n [list A $lost]]
set lost_read    [spare_gate south NOR2x1 "addr 18 & lost" eco_lost_read [list A $address_18_n B $lost_south_n]]
set d4_new    [spare_gate south AO22x1 "bit 4 D" eco_lost_hold_d4 \
                   [list A1 $d4 A2 $d4 B1 $hold_ok B2 $lost_read]]
set d8_new    [spare_gate south AND2x2 "bit 8 D" eco_lost_hold_d8 [list A $d8 B $address_00_n]]
set d9_new    [spare_gate south OAI21x1 "bit 9 D" eco_lost_hold_d9 \
                   [list A1 $address_00_n A2 $hold_ok_n B $d9_n]]
foreach {flop net} [list $hold_4 $d4_new $hold_8 $d8_new $hold_9 $d9_new] {
    set iterm [$flop findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan-out port over SI pins, buffers and
# inverters.
proc chain {index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    set start [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {$net ne $start} {
        set inst [driver $net]
        switch -glob [cell_type $inst] {
            SDFH*       { lappend flops $inst; set net [pin_net $inst SI] }
            BUF* - HB* - INV* { set net [pin_net $inst A] }
            default     { error "lost eco: [$inst getName] on chain $index" }
        }
    }
    lreverse $flops
}

proc clock_root {flop} {
    set net [pin_net $flop CLK]
    while {[$net getBTerms] eq ""} {
        set inst [driver $net]
        set net [pin_net $inst [expr {[string match ICG* [cell_type $inst]] ? "CLK" : "A"}]]
    }
    [lindex [$net getBTerms] 0] getName
}

# The pair of neighbours on clk, joined by one QN to SI net, that adds the
# least scan wire.
lassign [$lost_flop getLocation] spare_x spare_y
set reach_limit [expr {30 * $units}]
set best {}
set best_detour inf
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set flops [chain $index]
    for {set position 1} {$position < [llength $flops]} {incr position} {
        set first  [lindex $flops [expr {$position - 1}]]
        set second [lindex $flops $position]
        lassign [$first getLocation] first_x first_y
        lassign [$second getLocation] second_x second_y
        if {abs($second_x - $spare_x) + abs($second_y - $spare_y) > $reach_limit
            || [pin_net $second SI] ne [pin_net $first QN]} {
            continue
        }
        set detour [expr {abs($first_x - $spare_x) + abs($first_y - $spare_y) + abs($second_x - $spare_x)
                          + abs($second_y - $spare_y) - abs($first_x - $second_x) - abs($first_y - $second_y)}]
        if {$detour < $best_detour && [clock_root $first] eq "clk" && [clock_root $second] eq "clk"} {
            set best [list $index $first $second]
            set best_detour $detour
        }
    }
}
if {$best eq {}} {
    error "lost eco: no chain passes within 30 um of [$lost_flop getName]"
}
lassign $best scan_chain scan_first scan_second
set chain_length [llength [chain $scan_chain]]
set link [pin_net $scan_second SI]
rewire $lost_flop SI $link
rewire $lost_flop SE [pin_net $scan_second SE]
rewire $scan_second SI $lost_n
puts [format "lost eco: scan chain %d, %s joins between %s and %s, %s um of detour, %d to %d flops" \
          $scan_chain [$lost_flop getName] [$scan_first getName] [$scan_second getName] [micron $best_detour] \
          $chain_length [llength [chain $scan_chain]]]
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set flops [chain $index]
    puts [format "scan chain %d: %5d flops, from %s to %s" $index [llength $flops] \
              [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

lappend edits [list [$lost_flop getName] SDFHx1 "LOST register" [micron [reach $lost_flop $lost_next]]]
foreach edit $edits {
    puts [format "lost eco: spare %-16s %-8s %-22s farthest tap %6s um" {*}$edit]
}

# Spares left free in each group
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\w+)_\d+$} [$inst getName] -> group] || [cell_type $inst] eq "TIELOx1"} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free $group [cell_type $inst]
    }
}
dict for {group cells} $free {
    set counts {}
    foreach cell [lsort -unique $cells] {
        lappend counts "[llength [lsearch -all $cells $cell]] $cell"
    }
    puts "lost eco: free in $group: [join $counts {, }]"
}
puts "lost eco: [llength $edits] spares used, [llength $touched] nets touched"

# The netlist of the edits, before routing
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_1_lost_eco_edited.v

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_ADJUSTMENT)

global_route -start_incremental
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route \
    -output_drc           $reports/lost_eco_route_drc.rpt \
    -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose              1

# ----------------------------------------------------------------------------
# Checks and final files
# ----------------------------------------------------------------------------
check_placement -verbose
drt::check_drc -output_file $reports/lost_eco_final_drc.rpt
set open_wires [check_wiring]
set antennas   [check_antennas -report_file $reports/lost_eco_antenna.rpt]
puts "lost eco: $open_wires wiring faults, $antennas antenna violations"

file mkdir $final
write_db      $results/6_1_lost_eco.odb
write_def     $final/$::env(DESIGN_TOP).def
write_verilog -remove_cells $::env(FILL_CELLS) $final/$::env(DESIGN_TOP).v

# ----------------------------------------------------------------------------
# Timing of the new paths in func
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap input_pins fanout} \
    -digits 1 > $reports/lost_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/lost_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/lost_eco_electrical.rpt
write_summary lost_eco
