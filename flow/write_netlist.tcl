# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a placed database
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(NETLIST_DB)

# Tap cells have no logic view, so they are left out of the netlist.
write_verilog -remove_cells $::env(TAP_CELL) $::env(NETLIST_FILE)
