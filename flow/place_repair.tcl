# ----------------------------------------------------------------------------
# place_repair.tcl : setup repair of the placed block at the slow corner
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

source $::env(FLOW_SCRIPTS)/libraries.tcl
source $::env(FLOW_SCRIPTS)/summary.tcl
read_db $results/3_3_detail_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
write_summary place_start

# Input port nets can be kept from the repairs, so that no repair splits a
# port's net and joins logic to the pin past its port buffer.
if {[info exists ::env(PORT_NETS_DONT_TOUCH)] && $::env(PORT_NETS_DONT_TOUCH)} {
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni {clk clk_reg}} {
            set_dont_touch [get_nets -of_objects $port]
        }
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/place_repair_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_repair_ends.rpt
report_design_area
write_summary place_repair

write_db  $results/3_6_place_repair.odb
write_def $results/3_6_place_repair.def
