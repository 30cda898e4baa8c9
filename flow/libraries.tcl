# ----------------------------------------------------------------------------
# libraries.tcl : slow-corner views of the cells and macros
# ----------------------------------------------------------------------------

set library_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt $::env(CELL_VT) {
    foreach group {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                   SIMPLE_@_SS_nldm_211120.lib.gz SEQ_@_SS_nldm_220123.lib} {
        read_liberty $library_dir/asap7sc7p5t_[string map [list @ $vt] $group]
    }
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $library_dir/$macro.lib
}
