# ----------------------------------------------------------------------------
# tools.mk : tool commands of the flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_TOOL           = gatesyn
SYNTH_SCRIPT         = tools/synth.tcl
export SYNTH_EFFORT  = medium
export SYNTH_STAGES  = $(SYNTH_DIR)/stages

# $(call synthesize,LOG): the script takes its settings from the environment
synthesize           = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR_TOOL             = laypnr -exit -no_init -threads $(NUM_THREADS)

# $(call place_and_route,SCRIPT,LOG)
place_and_route      = $(PNR_TOOL) $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Pictures and scripts
# ----------------------------------------------------------------------------
# The picture is drawn by openroad from a DEF, since it cannot read laypnr's
# databases.
PICTURE_TOOL         = QT_QPA_PLATFORM=offscreen openroad -exit -no_init
PYTHON              ?= python3

# The GDS is merged by KLayout's Python module.
STREAM_PYTHON       ?= $(PYTHON_EXE)

# $(call draw,LOG)
draw                 = $(PICTURE_TOOL) flow/picture.tcl > $(1) 2>&1
