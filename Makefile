# ----------------------------------------------------------------------------
# Makefile : build targets of the Gardiner-PA block
# ----------------------------------------------------------------------------

NUM_THREADS ?= 8

include tools/tools.mk
include flow/settings.mk
include flow/flow.mk

.PHONY: synth floorplan place checks check-floorplan check-floorplan-bad check-flow check-flow-bad

synth: $(SYNTH_NETLIST)

floorplan: $(FLOW_RESULTS)/2_6_pdn.odb

place: $(FLOW_REPORTS)/place_summary.rpt $(FLOW_RESULTS)/placed.png

checks: check-floorplan check-floorplan-bad check-flow check-flow-bad
