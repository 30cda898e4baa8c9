# ----------------------------------------------------------------------------
# reset_eco.mk : reset gates on the layout of release 1.0
# ----------------------------------------------------------------------------
# The reset ECO starts from the negative-delta ECO's routed database, places
# its gates on spares or in filler sites, and routes only the touched nets. The
# patched sources come from eco/reset/reset.mk.
RESET_ECO_RESULTS    = $(RESET_ECO_DIR)/flow
RESET_ECO_REPORTS    = $(RESET_ECO_RESULTS)/reports
RESET_ECO_LOGS       = $(RESET_ECO_RESULTS)/logs
RESET_ECO_FINAL      = $(RESET_ECO_DIR)/final
RESET_ECO_SYNTH_DIR  = $(RESET_ECO_DIR)/synth
RESET_ECO_SYNTHESIS  = $(RESET_ECO_SYNTH_DIR)/$(DESIGN_TOP).v
RESET_ECO_DB         = $(RESET_ECO_RESULTS)/6_1_reset_eco.odb
RESET_ECO_DEF        = $(RESET_ECO_FINAL)/$(DESIGN_TOP).def
RESET_ECO_NETLIST    = $(RESET_ECO_FINAL)/$(DESIGN_TOP).v
RESET_ECO_GDS        = $(RESET_ECO_FINAL)/$(DESIGN_TOP).gds
RESET_ECO_EDITED     = $(RESET_ECO_SYNTH_DIR)/$(DESIGN_TOP)_edited.v

.PHONY: eco-reset check-reset-eco-clock check-reset-eco-vt

eco-reset: $(RESET_ECO_GDS) $(RESET_ECO_RESULTS)/routed.png $(RESET_ECO_EDITED) $(RESET_ECO_REPORTS)/changes.rpt

# ---------------------------------------------------------------- synthesis
# The patched RTL is synthesized as the frozen RTL was. Its stages guide the
# equivalence proof of the routed netlist.
$(RESET_ECO_SYNTH_DIR)/synth.inputs: $(RESET_ECO_SRC)/.patched FORCE
	$(call inputs,$(RESET_ECO_SRC)/rtl/*.sv $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk,\
	    $(CELL_VT) $(MACRO_NAMES) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(RESET_ECO_SYNTHESIS): $(RESET_ECO_SYNTH_DIR)/synth.inputs
	@mkdir -p $(RESET_ECO_LOGS)
	$(call timed,reset eco synth,SYNTH_DIR=$(RESET_ECO_SYNTH_DIR) SYNTH_STAGES=$(RESET_ECO_SYNTH_DIR)/stages \
	    RTL_FILES="$(RESET_ECO_RTL_FILES)" $(call synthesize,$(RESET_ECO_LOGS)/1_synth.log),$(RESET_ECO_LOGS)/1_synth.log)
	@grep -E "FLOW-040" $(RESET_ECO_LOGS)/1_synth.log

# The release 1.0 synthesis with its edits, and these gates at the same ports,
# is the synthesized netlist that sign-off pairs with the routed one.
$(RESET_ECO_EDITED): $(ECO_EDITED_NETLIST) eco/reset/gate_outputs.py flow/settings.mk
	@mkdir -p $(@D)
	$(PYTHON) eco/reset/gate_outputs.py --netlist $(ECO_EDITED_NETLIST) --cell $(RESET_GATE_CELL) \
	    $(addprefix --gate ,$(RESET_GATES)) --output $@

# ---------------------------------------------------------------- gates and routing
$(RESET_ECO_RESULTS)/6_1_reset_eco.inputs: $(ECO_DB) $(RESET_ECO_SRC)/.patched FORCE
	$(call inputs,$(ECO_DB) $(RESET_ECO_SDC_FUNC) flow/reset_eco.tcl flow/corners.tcl flow/summary.tcl \
	    flow/libraries.tcl,$(RESET_GATES) $(RESET_GATE_CELL) $(RESET_BUFFER_CELL) $(MIN_ROUTING_LAYER) \
	    $(MAX_ROUTING_LAYER) $(CLOCK_TRUNK_LAYERS) $(ROUTE_ADJUSTMENT) $(DETAIL_ROUTE_ITERATIONS) $(FILL_CELLS))

$(RESET_ECO_DB): $(RESET_ECO_RESULTS)/6_1_reset_eco.inputs
	@mkdir -p $(RESET_ECO_REPORTS) $(RESET_ECO_LOGS) $(RESET_ECO_FINAL)
	$(call timed,reset eco,RESET_ECO_RESULTS=$(RESET_ECO_RESULTS) RESET_ECO_REPORTS=$(RESET_ECO_REPORTS) \
	    FLOW_REPORTS=$(RESET_ECO_REPORTS) RESET_ECO_FINAL=$(RESET_ECO_FINAL) RESET_ECO_START_DB=$(ECO_DB) \
	    RESET_ECO_SDC=$(RESET_ECO_SDC_FUNC) \
	    $(call place_and_route,flow/reset_eco.tcl,$(RESET_ECO_LOGS)/6_1_reset_eco.log),$(RESET_ECO_LOGS)/6_1_reset_eco.log)
	@$(call route_markers_stop,$@,$(RESET_ECO_ROUTE_MARKERS))
	@grep "^reset eco: gate\|^reset eco: [0-9]\| slack " $(RESET_ECO_LOGS)/6_1_reset_eco.log

# ---------------------------------------------------------------- stream and picture
$(RESET_ECO_FINAL)/stream.inputs: $(RESET_ECO_DB) FORCE
	$(call inputs,$(RESET_ECO_DEF) flow/stream_gds.py,$(CELL_VT) $(MACRO_NAMES) $(GDS_EMPTY_CELLS))

$(RESET_ECO_GDS): $(RESET_ECO_FINAL)/stream.inputs
	$(call timed,reset eco stream,$(STREAM_PYTHON) flow/stream_gds.py --def $(RESET_ECO_DEF) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY_CELLS)' --output $@ \
	    > $(RESET_ECO_LOGS)/6_2_stream.log 2>&1,$(RESET_ECO_LOGS)/6_2_stream.log)
	@grep "^stream:" $(RESET_ECO_LOGS)/6_2_stream.log

$(RESET_ECO_RESULTS)/routed_picture.inputs: $(RESET_ECO_DB) FORCE
	$(call inputs,$(RESET_ECO_DEF) flow/picture.tcl,$(PICTURE_RESOLUTION))

$(RESET_ECO_RESULTS)/routed.png: $(RESET_ECO_RESULTS)/routed_picture.inputs
	$(call timed,reset eco picture,PICTURE_DEF=$(RESET_ECO_DEF) PICTURE_FILE=$@ \
	    $(call draw,$(RESET_ECO_LOGS)/6_3_picture.log),$(RESET_ECO_LOGS)/6_3_picture.log)

# ---------------------------------------------------------------- changes against release 1.0
$(RESET_ECO_REPORTS)/changes.rpt: $(RESET_ECO_DB) flow/def_changes.py
	$(PYTHON) flow/def_changes.py $(ECO_DEF) $(RESET_ECO_DEF) > $@
	@grep "^def changes:" $@

# ---------------------------------------------------------------- checks of the layout
check-reset-eco-clock: $(RESET_ECO_DB)
	$(call timed,reset eco clock check,CLOCK_CHECK_DB=$(RESET_ECO_DB) \
	    $(call CLOCK_CHECK,$(RESET_ECO_LOGS)/clock_check.log),$(RESET_ECO_LOGS)/clock_check.log)
	@grep "clock check:" $(RESET_ECO_LOGS)/clock_check.log

check-reset-eco-vt: $(RESET_ECO_DB)
	$(VT_CHECK) $(RESET_ECO_NETLIST)
