# ----------------------------------------------------------------------------
# clock_leaves.tcl : leaf buffers of a built clock tree
# ----------------------------------------------------------------------------

# Buffers of the tree below a net whose outputs reach flops, found through
# tree buffers alone, so never behind a clock gate.
proc tree_leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ni [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        lappend found {*}[tree_leaf_buffers $output]
        if {[drives_flops $output]} {
            lappend found $inst
        }
    }
    return $found
}

proc drives_flops {net} {
    foreach iterm [$net getITerms] {
        if {[string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
