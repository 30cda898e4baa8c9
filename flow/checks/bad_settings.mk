# ----------------------------------------------------------------------------
# bad_settings.mk : layout settings that break the floorplan targets
# ----------------------------------------------------------------------------
# Read over settings.mk by check-floorplan-bad, which must then fail.

export CORE_UTILIZATION        =  60
export MACRO_HALO              =  1
export PIN_LAYERS_EAST_WEST    =  M3 M4
export MAX_ROUTING_LAYER       =  M9
