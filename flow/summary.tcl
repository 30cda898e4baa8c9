# ----------------------------------------------------------------------------
# summary.tcl : slack by corner and cell area of a stage
# ----------------------------------------------------------------------------

proc write_summary {name} {
    set file [open $::env(FLOW_REPORTS)/${name}_summary.rpt w]
    foreach scene [sta::scenes] {
        foreach {check side} {setup max hold min} {
            foreach {figure value} [list wns [sta::worst_slack_scene $scene $side] \
                                         tns [sta::total_negative_slack_scene_cmd $scene $side]] {
                set label [format "%s_%s_%s_ps" $check $figure [$scene name]]
                puts $file [format "%-22s %10.1f" $label [sta::time_sta_ui $value]]
            }
        }
    }

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE}} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
        incr cells
    }
    puts $file [format "%-22s %10d" cells $cells]
    puts $file [format "%-22s %10.1f" cell_area_um2 $cell_area]
    close $file

    puts [string trim [exec cat $::env(FLOW_REPORTS)/${name}_summary.rpt]]
}
