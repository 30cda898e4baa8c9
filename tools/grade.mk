# ----------------------------------------------------------------------------
# grade.mk : tool settings of the 1.0 GHz grade, read with GRADE=1g
# ----------------------------------------------------------------------------

# gatesyn builds the grade with tools/synth_1g.tcl: the frozen script's
# settings, built for delay, with the five reset gates kept under their RTL
# instances.
SYNTH_SCRIPT         = tools/synth_1g.tcl
