# ----------------------------------------------------------------------------
# flow.mk : stages from synthesis to the streamed layout
# ----------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs changes. Each
# stage's .inputs file holds the hashes of its scripts, its settings and the
# previous stage's database, and is rewritten only when that text changes, so
# make's date test sees content alone.

FLOW_BUILD           ?= build/flow
export FLOW_RESULTS   = $(FLOW_BUILD)
export FLOW_REPORTS   = $(FLOW_BUILD)/reports
export FLOW_SCRIPTS   = flow
export SYNTH_DIR      = $(FLOW_BUILD)/synth
export SYNTH_NETLIST  = $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_SDC      = $(SDC_FUNC)
export FLOW_FINAL     = $(FLOW_BUILD)/final
SIGNOFF_TIMING        = build/signoff-timing
export NUM_THREADS
LOGS                  = $(FLOW_BUILD)/logs

include flow/checks/route_markers.mk

.PHONY: FORCE

# $(call inputs,FILES,WORDS)
define inputs
	@mkdir -p $(@D) $(LOGS) $(FLOW_REPORTS)
	@{ sha256sum $(1); printf '%s\n' '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed,NAME,COMMAND,LOG): a failing step shows the end of its log
define timed
	@echo "$(1): running"
	@start=$$(date +%s); \
	if $(2); then echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else tail -n 30 $(3); echo "$(1): failed, see $(3)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SYNTH_DIR)/synth.inputs: FORCE
	$(call inputs,$(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk,\
	    $(CELL_VT) $(MACRO_NAMES) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_GOAL))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	$(call timed,synth,$(call synthesize,$(LOGS)/1_synth.log),$(LOGS)/1_synth.log)
	@grep -E "FLOW-040|^cells|^area" $(LOGS)/1_synth.log
	@$(PYTHON) flow/unit_counts.py $(SYNTH_DIR)/cells_by_module.rpt $(SYNTH_NETLIST) \
	    > $(FLOW_REPORTS)/synth_units.rpt
	@cat $(FLOW_REPORTS)/synth_units.rpt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
LEF_DIR    = $(PLATFORM_DIR)/lef
CELL_LEFS  = $(foreach vt,$(CELL_VT),$(LEF_DIR)/asap7sc7p5t_28_$(subst VT,,$(subst SLVT,SL,$(vt)))_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)

$(FLOW_RESULTS)/2_1_floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call inputs,$(SYNTH_NETLIST) $(SDC_FUNC) flow/outline.py flow/floorplan.tcl flow/libraries.tcl,\
	    $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(TAP_DISTANCE) $(CORE_SIZE))

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/2_1_floorplan.inputs
	$(PYTHON) flow/outline.py --netlist $(SYNTH_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --utilization $(CORE_UTILIZATION) --aspect $(CORE_ASPECT) --margin $(CORE_MARGIN) \
	    --tap-distance $(TAP_DISTANCE) $(if $(CORE_SIZE),--core $(CORE_SIZE)) \
	    --output $(FLOW_RESULTS)/outline.tcl
	$(call timed,floorplan,$(call place_and_route,flow/floorplan.tcl,$(LOGS)/2_1_floorplan.log),$(LOGS)/2_1_floorplan.log)

# A stage runs flow/SCRIPT.tcl, or the script that GRADE_SCRIPT_SCRIPT names
# in a speed grade's settings. CHECK is a recipe line run after the stage.
stage_script = $(or $(GRADE_SCRIPT_$(1)),flow/$(1).tcl)

# $(call stage,NAME,SCRIPT,PREVIOUS,SETTINGS[,MORE FILES[,CHECK]])
define stage
$(FLOW_RESULTS)/$(1).inputs: $(FLOW_RESULTS)/$(3).odb FORCE
	$$(call inputs,$(FLOW_RESULTS)/$(3).odb $(call stage_script,$(2)) flow/libraries.tcl $(SDC_FUNC) $(5),$(4))

$(FLOW_RESULTS)/$(1).odb: $(FLOW_RESULTS)/$(1).inputs
	$$(call timed,$(2),$$(call place_and_route,$(call stage_script,$(2)),$(LOGS)/$(1).log),$(LOGS)/$(1).log)
	$(6)
endef

$(eval $(call stage,2_2_scan_swap,scan_swap,2_1_floorplan,))
$(eval $(call stage,2_3_macros,macros,2_2_scan_swap,\
    $(MACRO_HALO) $(BANK_CHANNEL_WIDTH) $(BANK_ROW_GAP) $(CLUSTER_EAST_SPACE) $(CLUSTER_NORTH_SPACE) \
    $(RING_WEST_SPACE) $(RING_NORTH_SPACE) $(RING_CHANNEL_WIDTH)))
$(eval $(call stage,2_4_pins,pins,2_3_macros,$(PIN_LAYERS_EAST_WEST) $(PIN_LAYERS_NORTH_SOUTH)))
$(eval $(call stage,2_5_taps,taps,2_4_pins,$(TAP_CELL) $(TAP_DISTANCE) $(MACRO_HALO)))
$(eval $(call stage,2_6_pdn,pdn,2_5_taps,$(MACRO_HALO)))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(eval $(call stage,3_1_global_place,global_place,2_6_pdn,\
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(PLACE_DENSITY) $(CELL_PAD_SITES) \
    $(READ_SELECT_PAD_SITES)))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,3_1_global_place,\
    $(SCAN_CHAINS) $(SCAN_BAND_HEIGHT) $(SCAN_ENABLE_BUFFER) $(SCAN_ENABLE_FANOUT)))
$(eval $(call stage,3_3_detail_place,detail_place,3_2_scan_stitch,\
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(SLEW_MARGIN) $(CAP_MARGIN)))

# ----------------------------------------------------------------------------
# Placement reports
# ----------------------------------------------------------------------------
$(FLOW_REPORTS)/report.inputs: $(FLOW_RESULTS)/3_3_detail_place.odb FORCE
	$(call inputs,$(FLOW_RESULTS)/3_3_detail_place.odb flow/report_place.tcl flow/libraries.tcl $(SDC_FUNC),)

$(FLOW_REPORTS)/place_summary.rpt: $(FLOW_REPORTS)/report.inputs
	$(call timed,report,$(call place_and_route,flow/report_place.tcl,$(LOGS)/3_4_report.log),$(LOGS)/3_4_report.log)
	@cat $@

$(FLOW_RESULTS)/picture.inputs: $(FLOW_RESULTS)/3_3_detail_place.odb FORCE
	$(call inputs,$(FLOW_RESULTS)/3_3_detail_place.def flow/picture.tcl,$(PICTURE_RESOLUTION))

$(FLOW_RESULTS)/placed.png: $(FLOW_RESULTS)/picture.inputs
	$(call timed,picture,PICTURE_DEF=$(FLOW_RESULTS)/3_3_detail_place.def PICTURE_FILE=$@ \
	    $(call draw,$(LOGS)/3_5_picture.log),$(LOGS)/3_5_picture.log)

# ----------------------------------------------------------------------------
# Placement timing repair
# ----------------------------------------------------------------------------
$(eval $(call stage,3_6_place_repair,place_repair,3_3_detail_place,\
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(SLEW_MARGIN) $(CAP_MARGIN) \
    $(PLACE_SETUP_MARGIN) $(PORT_NETS_DONT_TOUCH),flow/summary.tcl))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(eval $(call stage,4_1_clock_tree,clock_tree,3_6_place_repair,\
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) \
    $(CTS_MAX_SKEW) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CLOCK_WIRE_LAYER) \
    $(CLOCK_TRUNK_LAYERS) $(MACRO_CLOCK_PINS) $(MACRO_CLOCK_BUFFER) $(MACRO_GATE_CELL),\
    flow/corners.tcl flow/clock_leaves.tcl))

$(eval $(call stage,4_2_clock_repair,clock_repair,4_1_clock_tree,\
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(CLOCK_WIRE_LAYER) $(CLOCK_TRUNK_LAYERS) \
    $(SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT),\
    flow/corners.tcl flow/summary.tcl))

$(eval $(call stage,4_3_shift_hold,shift_hold,4_2_clock_repair,\
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(CLOCK_WIRE_LAYER) $(CLOCK_TRUNK_LAYERS) \
    $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT),flow/corners.tcl flow/summary.tcl $(SDC_SHIFT)))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
$(eval $(call stage,4_4_spares,spares,4_3_shift_hold,\
    $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(SPARE_UNITS) $(SPARE_GATES) $(SPARE_FLOPS) $(SPARE_VT) \
    $(SPARE_EDGES) $(SPARE_EDGE_INSET),\
    flow/corners.tcl flow/clock_leaves.tcl))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(eval $(call stage,5_1_global_route,global_route,4_4_spares,\
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(CLOCK_TRUNK_LAYERS) $(ROUTE_ADJUSTMENT) \
    $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CLOCK_TRUNK_NDR_LAYERS) $(SLEW_MARGIN) $(CAP_MARGIN) \
    $(ROUTE_SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(MACRO_EDGE_VIA_LAYER) $(MACRO_EDGE_STRIP),\
    flow/corners.tcl flow/summary.tcl))

# The detailed route stops on a marker in its own report, and the finish on
# one left by the hold ECO's route or found by the check after fill.
DETAIL_ROUTE_STOP = @$(call route_markers_stop,$(FLOW_RESULTS)/5_2_detail_route.odb,\
                    $(call detail_route_markers,$(FLOW_BUILD)))
FINISH_STOP       = @$(call route_markers_stop,$(FLOW_RESULTS)/5_3_finish.odb,\
                    $(call finish_route_markers,$(FLOW_BUILD)))

$(eval $(call stage,5_2_detail_route,detail_route,5_1_global_route,\
    $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_TRUNK_LAYERS) $(DETAIL_ROUTE_ITERATIONS) \
    $(MACRO_EDGE_VIA_LAYER),\
    flow/corners.tcl,$$(DETAIL_ROUTE_STOP)))

$(eval $(call stage,5_3_finish,finish,5_2_detail_route,$(FILL_CELLS) $(HOLD_ECO_MARGIN) $(HOLD_ECO_SETUP_FLOOR) \
    $(HOLD_ECO_CELL) $(HOLD_ECO_ROUNDS) $(HOLD_ECO_EDGE_STRIPS),flow/corners.tcl flow/summary.tcl,$$(FINISH_STOP)))

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
FINAL_DEF     = $(FLOW_FINAL)/$(DESIGN_TOP).def
FINAL_NETLIST = $(FLOW_FINAL)/$(DESIGN_TOP).v
FINAL_GDS     = $(FLOW_FINAL)/$(DESIGN_TOP).gds
TECH_LEF      = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_GDS      = $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(subst SLVT,SL,$(vt)))_220121a.gds)

$(FLOW_FINAL)/stream.inputs: $(FLOW_RESULTS)/5_3_finish.odb FORCE
	$(call inputs,$(FINAL_DEF) flow/stream_gds.py,$(CELL_VT) $(MACRO_NAMES) $(GDS_EMPTY_CELLS))

$(FINAL_GDS): $(FLOW_FINAL)/stream.inputs
	$(call timed,stream,$(STREAM_PYTHON) flow/stream_gds.py --def $(FINAL_DEF) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY_CELLS)' --output $@ \
	    > $(LOGS)/6_1_stream.log 2>&1,$(LOGS)/6_1_stream.log)
	@grep "^stream:" $(LOGS)/6_1_stream.log

$(FLOW_RESULTS)/routed_picture.inputs: $(FLOW_RESULTS)/5_3_finish.odb FORCE
	$(call inputs,$(FINAL_DEF) flow/picture.tcl,$(PICTURE_RESOLUTION))

$(FLOW_RESULTS)/routed.png: $(FLOW_RESULTS)/routed_picture.inputs
	$(call timed,routed picture,PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$@ \
	    $(call draw,$(LOGS)/6_2_picture.log),$(LOGS)/6_2_picture.log)

$(FLOW_RESULTS)/clock_tree.png: $(FLOW_RESULTS)/routed_picture.inputs
	$(call timed,clock picture,PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$@ PICTURE_CLOCK=1 \
	    $(call draw,$(LOGS)/6_3_clock_picture.log),$(LOGS)/6_3_clock_picture.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
FLOORPLAN_CHECK = $(PYTHON) flow/checks/floorplan_check.py \
    --floorplan-def $(FLOW_RESULTS)/2_6_pdn.def --placed-def $(FLOW_RESULTS)/3_3_detail_place.def \
    --lef $(CELL_LEFS) $(MACRO_LEFS)

check-floorplan: $(FLOW_RESULTS)/3_3_detail_place.odb
	$(FLOORPLAN_CHECK) --settings flow/settings.mk

# A settings file with known faults must make the check fail.
check-floorplan-bad: $(FLOW_RESULTS)/3_3_detail_place.odb
	@if $(FLOORPLAN_CHECK) --settings flow/settings.mk flow/checks/bad_settings.mk; then \
	    echo "floorplan check passed a bad settings file"; exit 1; \
	else echo "floorplan check failed on the bad settings file, as it must"; fi

FLOW_CHECK = FLOW_CHECK_DB=$(FLOW_RESULTS)/3_3_detail_place.odb

check-flow: $(FLOW_RESULTS)/3_3_detail_place.odb
	$(call timed,flow check func,$(FLOW_CHECK) FLOW_CHECK_SDC=$(SDC_FUNC) FLOW_CHECK_EXTRA= \
	    $(call place_and_route,flow/checks/flow_check.tcl,$(LOGS)/flow_check_func.log),$(LOGS)/flow_check_func.log)
	$(call timed,flow check shift,$(FLOW_CHECK) FLOW_CHECK_SDC=$(SDC_SHIFT) FLOW_CHECK_EXTRA= \
	    $(call place_and_route,flow/checks/flow_check.tcl,$(LOGS)/flow_check_shift.log),$(LOGS)/flow_check_shift.log)

# A constraint that matches nothing must make the flow check fail.
check-flow-bad: $(FLOW_RESULTS)/3_3_detail_place.odb
	@if $(FLOW_CHECK) FLOW_CHECK_SDC=$(SDC_FUNC) FLOW_CHECK_EXTRA=flow/checks/bad_constraint.sdc \
	    $(call place_and_route,flow/checks/flow_check.tcl,$(LOGS)/flow_check_bad.log); then \
	    echo "flow check passed a constraint that matches nothing"; exit 1; \
	else grep "flow check:" $(LOGS)/flow_check_bad.log; \
	    echo "flow check failed on the bad constraint, as it must"; fi

# ----------------------------------------------------------------------------
# Checks of the routed block
# ----------------------------------------------------------------------------
CLOCK_CHECK = $(call place_and_route,flow/checks/clock_tree_check.tcl,$(1))

check-clock: $(FLOW_RESULTS)/5_3_finish.odb
	$(call timed,clock check,CLOCK_CHECK_DB=$(FLOW_RESULTS)/5_3_finish.odb \
	    $(call CLOCK_CHECK,$(LOGS)/clock_check.log),$(LOGS)/clock_check.log)
	@grep "clock check:" $(LOGS)/clock_check.log

# The placed block has no tree yet, so the check must fail on it.
check-clock-bad: $(FLOW_RESULTS)/3_3_detail_place.odb
	@if CLOCK_CHECK_DB=$(FLOW_RESULTS)/3_3_detail_place.odb $(call CLOCK_CHECK,$(LOGS)/clock_check_bad.log); then \
	    echo "clock check passed a block without a clock tree"; exit 1; \
	else grep "clock check:" $(LOGS)/clock_check_bad.log; \
	    echo "clock check failed on the block without a tree, as it must"; fi

VT_CHECK = $(PYTHON) flow/checks/vt_share_check.py --macros $(MACRO_NAMES) --netlist

check-vt: $(FLOW_RESULTS)/5_3_finish.odb
	$(VT_CHECK) $(FINAL_NETLIST)

# The final netlist with every cell moved to SLVT must make the check fail.
check-vt-bad: $(FLOW_RESULTS)/5_3_finish.odb
	@mkdir -p $(FLOW_BUILD)/checks
	@sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' $(FINAL_NETLIST) > $(FLOW_BUILD)/checks/all_slvt.v
	@if $(VT_CHECK) $(FLOW_BUILD)/checks/all_slvt.v; then \
	    echo "vt check passed a netlist of SLVT cells"; exit 1; \
	else echo "vt check failed on the SLVT netlist, as it must"; fi

# ----------------------------------------------------------------------------
# Sign-off timing between layouts
# ----------------------------------------------------------------------------
signoff-timing: $(FLOW_RESULTS)/5_3_finish.odb
	signoff run signoff/gardiner_pa.toml -j $(NUM_THREADS) --only slack,electrical,clocks \
	    --out $(SIGNOFF_TIMING)

# ----------------------------------------------------------------------------
# ECO on the frozen layout
# ----------------------------------------------------------------------------
# The patched RTL is synthesized as the frozen RTL was, the edits that turn
# the frozen netlist into it are found on spare cells, and the frozen routed
# database takes them. The patched copy of the sources is made by eco/eco.mk.
ECO_BUILD       ?= build/eco
ECO_SOURCES      = $(ECO_BUILD)/src
ECO_RESULTS      = $(ECO_BUILD)/flow
ECO_REPORTS      = $(ECO_RESULTS)/reports
ECO_LOGS         = $(ECO_RESULTS)/logs
ECO_FINAL        = $(ECO_BUILD)/final
ECO_SYNTH_DIR    = $(ECO_BUILD)/synth
ECO_NETLIST      = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_PLAN         = $(ECO_RESULTS)/patch.tcl
ECO_DB           = $(ECO_RESULTS)/6_1_eco.odb
ECO_DEF          = $(ECO_FINAL)/$(DESIGN_TOP).def
ECO_FINAL_NETLIST = $(ECO_FINAL)/$(DESIGN_TOP).v
ECO_GDS          = $(ECO_FINAL)/$(DESIGN_TOP).gds
ECO_RTL_FILES    = $$({ ls $(ECO_SOURCES)/rtl/$(notdir $(RTL_PACKAGE)); \
                     ls $(ECO_SOURCES)/rtl/*.sv | grep -v '/$(notdir $(RTL_PACKAGE))$$'; } | tr '\n' ' ')

$(ECO_SYNTH_DIR)/synth.inputs: $(ECO_SOURCES)/.patched FORCE
	$(call inputs,$(ECO_SOURCES)/rtl/*.sv $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/tools.mk,\
	    $(CELL_VT) $(MACRO_NAMES) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.inputs
	@mkdir -p $(ECO_LOGS)
	$(call timed,eco synth,SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages \
	    RTL_FILES="$(ECO_RTL_FILES)" $(call synthesize,$(ECO_LOGS)/1_synth.log),$(ECO_LOGS)/1_synth.log)
	@grep -E "FLOW-040" $(ECO_LOGS)/1_synth.log

# ---------------------------------------------------------------- patch
$(ECO_RESULTS)/patch.inputs: $(FLOW_RESULTS)/5_3_finish.odb $(ECO_NETLIST) FORCE
	$(call inputs,$(FINAL_NETLIST) $(ECO_NETLIST) eco/find_patch.py eco/netsim.py,$(SPARE_UNITS))

$(ECO_PLAN): $(ECO_RESULTS)/patch.inputs
	@mkdir -p $(ECO_LOGS)
	$(call timed,eco patch,$(PYTHON) eco/find_patch.py --frozen $(FINAL_NETLIST) --patched $(ECO_NETLIST) \
	    $(addprefix --unit ,$(SPARE_UNITS)) --output $@ > $(ECO_LOGS)/6_0_patch.log 2>&1,$(ECO_LOGS)/6_0_patch.log)
	@grep "find_patch:" $(ECO_LOGS)/6_0_patch.log | tail -n 3
	@cat $@

# The frozen synthesis with the same edits is the ECO's synthesized netlist
# for sign-off, which pairs it with the routed netlist gate by gate.
ECO_EDITED_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_TOP)_edited.v

$(ECO_EDITED_NETLIST): $(ECO_PLAN) $(SYNTH_NETLIST) eco/apply_patch.py
	$(call timed,eco edited netlist,$(PYTHON) eco/apply_patch.py --netlist $(SYNTH_NETLIST) --patch $(ECO_PLAN) \
	    --output $@ > $(ECO_LOGS)/6_0_edited.log 2>&1,$(ECO_LOGS)/6_0_edited.log)
	@cat $(ECO_LOGS)/6_0_edited.log

# ---------------------------------------------------------------- edits and routing
$(ECO_RESULTS)/6_1_eco.inputs: $(FLOW_RESULTS)/5_3_finish.odb $(ECO_PLAN) FORCE
	$(call inputs,$(FLOW_RESULTS)/5_3_finish.odb $(ECO_PLAN) flow/eco.tcl flow/corners.tcl flow/summary.tcl \
	    flow/libraries.tcl $(SDC_FUNC),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_TRUNK_LAYERS) \
	    $(ROUTE_ADJUSTMENT) $(DETAIL_ROUTE_ITERATIONS) $(FILL_CELLS) $(ECO_SWAP_ROUNDS))

$(ECO_DB): $(ECO_RESULTS)/6_1_eco.inputs
	@mkdir -p $(ECO_REPORTS) $(ECO_FINAL)
	$(call timed,eco,ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) FLOW_REPORTS=$(ECO_REPORTS) \
	    ECO_FINAL=$(ECO_FINAL) FROZEN_DB=$(FLOW_RESULTS)/5_3_finish.odb ECO_PLAN=$(ECO_PLAN) \
	    $(call place_and_route,flow/eco.tcl,$(ECO_LOGS)/6_1_eco.log),$(ECO_LOGS)/6_1_eco.log)
	@$(call route_markers_stop,$@,$(ECO_ROUTE_MARKERS))
	@grep "^eco: [0-9]\|^eco: round\|^eco: spare" $(ECO_LOGS)/6_1_eco.log

# ---------------------------------------------------------------- stream
$(ECO_FINAL)/stream.inputs: $(ECO_DB) FORCE
	$(call inputs,$(ECO_DEF) flow/stream_gds.py,$(CELL_VT) $(MACRO_NAMES) $(GDS_EMPTY_CELLS))

$(ECO_GDS): $(ECO_FINAL)/stream.inputs
	$(call timed,eco stream,$(STREAM_PYTHON) flow/stream_gds.py --def $(ECO_DEF) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY_CELLS)' --output $@ \
	    > $(ECO_LOGS)/6_2_stream.log 2>&1,$(ECO_LOGS)/6_2_stream.log)
	@grep "^stream:" $(ECO_LOGS)/6_2_stream.log

$(ECO_RESULTS)/routed_picture.inputs: $(ECO_DB) FORCE
	$(call inputs,$(ECO_DEF) flow/picture.tcl,$(PICTURE_RESOLUTION))

$(ECO_RESULTS)/routed.png: $(ECO_RESULTS)/routed_picture.inputs
	$(call timed,eco picture,PICTURE_DEF=$(ECO_DEF) PICTURE_FILE=$@ \
	    $(call draw,$(ECO_LOGS)/6_3_picture.log),$(ECO_LOGS)/6_3_picture.log)

# ---------------------------------------------------------------- checks of the ECO layout
check-eco-clock: $(ECO_DB)
	$(call timed,eco clock check,CLOCK_CHECK_DB=$(ECO_DB) \
	    $(call CLOCK_CHECK,$(ECO_LOGS)/clock_check.log),$(ECO_LOGS)/clock_check.log)
	@grep "clock check:" $(ECO_LOGS)/clock_check.log

check-eco-vt: $(ECO_DB)
	$(VT_CHECK) $(ECO_FINAL_NETLIST)
