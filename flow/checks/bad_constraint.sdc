# ----------------------------------------------------------------------------
# bad_constraint.sdc : a constraint that matches nothing
# ----------------------------------------------------------------------------
# Read after the real constraints by check-flow-bad, which must then fail.

# Bound on a synchronizer that the block does not have.
set_max_delay 1176 -ignore_clock_latency -to [get_pins u_missing_sync.stage1_q*/D]
