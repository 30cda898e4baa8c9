# ----------------------------------------------------------------------------
# compact.mk : tool settings of the compact derivative, read with GRADE=compact
# ----------------------------------------------------------------------------

# gatesyn builds the derivative with tools/synth_1g.tcl, which keeps the five
# reset gates under their RTL instances, at release 1.1's balanced goal and
# medium effort (SYNTH_GOAL in compact/settings.mk).
SYNTH_SCRIPT         = tools/synth_1g.tcl
