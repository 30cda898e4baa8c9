# ----------------------------------------------------------------------------
# report_place.tcl : placed timing, area and utilization
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $results/3_3_detail_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set summary [open $reports/place_summary.rpt w]
foreach {name value} [list \
    setup_wns_ps [sta::worst_slack_cmd max] \
    setup_tns_ps [sta::total_negative_slack_cmd max] \
    hold_wns_ps  [sta::worst_slack_cmd min] \
    hold_tns_ps  [sta::total_negative_slack_cmd min]] {
    puts $summary [format "%-14s %10.1f" $name [sta::time_sta_ui $value]]
}
close $summary

report_wns
report_tns
report_worst_slack -min
report_design_area
