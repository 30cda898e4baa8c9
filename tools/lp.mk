# ----------------------------------------------------------------------------
# lp.mk : tool settings of the low-power release, read with GRADE=lp
# ----------------------------------------------------------------------------

# gatesyn builds the release with tools/synth_1g.tcl, which keeps the five
# reset gates under their RTL instances and every RTL clock gate, the macro
# gates among them, at release 1.1's balanced goal and medium effort
# (SYNTH_GOAL in lp/settings.mk).
SYNTH_SCRIPT         = tools/synth_1g.tcl
