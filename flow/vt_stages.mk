# ----------------------------------------------------------------------------
# vt_stages.mk : cells by threshold voltage at each stage
# ----------------------------------------------------------------------------

VT_STAGES_REPORT = $(FLOW_REPORTS)/vt_by_stage.rpt

.PHONY: vt-stages

# The target reads the stage files as they are and has no prerequisites, so
# it never starts a layout run; a missing stage file fails the script.
vt-stages:
	@mkdir -p $(FLOW_REPORTS)
	@if $(PYTHON) flow/vt_by_stage.py --flow $(FLOW_BUILD) --top $(DESIGN_TOP) --groups SLVT --moves SLVT \
	    > $(VT_STAGES_REPORT).new; then mv $(VT_STAGES_REPORT).new $(VT_STAGES_REPORT); \
	else rm -f $(VT_STAGES_REPORT).new; exit 1; fi
	@cat $(VT_STAGES_REPORT)
