# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed or routed block
# ----------------------------------------------------------------------------

set lef_dir $::env(PLATFORM_DIR)/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(CELL_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_[string map {SLVT SL RVT R LVT L} $vt]_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cell outlines, macros, pins and the M5 and M6 straps; the rails and the upper
# mesh would hide the placement. The clock view shows the clock nets alone.
set options {}
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
    foreach kind {Signal Power Ground} {
        lappend options -display_option [list Nets/$kind false]
    }
} else {
    foreach layer {M1 M2 M3 M4 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
