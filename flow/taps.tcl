# ----------------------------------------------------------------------------
# taps.tcl : row cuts at the macro halos, endcaps and well taps
# ----------------------------------------------------------------------------

set results $::env(FLOW_RESULTS)

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $results/2_4_pins.odb

# Rows are cut at the halo, so no cell can stand closer to a macro than that.
tapcell \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL) \
    -distance       $::env(TAP_DISTANCE) \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   $::env(MACRO_HALO)

write_db  $results/2_5_taps.odb
write_def $results/2_5_taps.def
