# ----------------------------------------------------------------------------
# corners.tcl : slow and fast views of the cells and macros
# ----------------------------------------------------------------------------

define_corners slow fast

set library_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach {corner process} {slow SS fast FF} {
    foreach vt $::env(CELL_VT) {
        foreach group {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                       SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib} {
            read_liberty -corner $corner \
                $library_dir/asap7sc7p5t_[string map [list @ ${vt}_$process] $group]
        }
    }

    # The macros have one view, which serves both corners under the SDC's derates.
    foreach macro $::env(MACRO_NAMES) {
        read_liberty -corner $corner $library_dir/$macro.lib
    }
}
