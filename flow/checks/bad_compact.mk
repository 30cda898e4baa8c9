# ----------------------------------------------------------------------------
# bad_compact.mk : compact settings that break the floorplan targets
# ----------------------------------------------------------------------------
# Read over compact/settings.mk by check-floorplan-compact-bad, which must then
# fail. The start figure rounds to 63, not 62.

export CORE_UTILIZATION        =  62
export BANK_CHANNEL_WIDTH      =  13
export MAX_ROUTING_LAYER       =  M8
export SCAN_CHAINS             =  7
