# ----------------------------------------------------------------------------
# lost.mk : sources, layout and checks of release 1.5
# ----------------------------------------------------------------------------
# Release 1.5 is release 1.4's copy with this folder's patches, taken as a
# metal-only ECO on release 1.4's routed database. The layout targets are read
# with GRADE=lp, so that release 1.4's settings and constraints apply.

LOST_BUILD          = build/lp-eco
LOST_SRC            = $(LOST_BUILD)/src
LOST_DESIGN         = $(LOST_BUILD)/design.json
LOST_CONFIG         = signoff/gardiner_pa_lp_eco.toml
LOST_PATCHES        = eco/lost/rtl.patch eco/lost/spec.patch eco/lost/verification.patch eco/lost/reset.patch
LOST_FAULTS         = $(sort $(wildcard eco/lost/faults/*.patch))
LOST_RELEASE_FAULTS = $(sort $(wildcard lp/faults/*.patch)) $(sort $(wildcard eco/reset/faults/*.patch)) \
                      $(RECORD_FAULTS)

LOST_ECO_RESULTS    = $(LOST_BUILD)/layout
LOST_ECO_REPORTS    = $(LOST_ECO_RESULTS)/reports
LOST_ECO_LOGS       = $(LOST_ECO_RESULTS)/logs
LOST_ECO_FINAL      = $(LOST_BUILD)/final
LOST_ECO_DB         = $(LOST_ECO_RESULTS)/6_1_lost_eco.odb
LOST_ECO_LOG        = $(LOST_ECO_LOGS)/6_1_lost_eco.log
LOST_ECO_DEF        = $(LOST_ECO_FINAL)/$(DESIGN_TOP).def
LOST_ECO_NETLIST    = $(LOST_ECO_FINAL)/$(DESIGN_TOP).v
LOST_ECO_GDS        = $(LOST_ECO_FINAL)/$(DESIGN_TOP).gds
LOST_START_DB       = build/lp/flow/5_3_finish.odb
LOST_START_DEF      = build/lp/flow/final/$(DESIGN_TOP).def

# The patched RTL is synthesized as release 1.4 was, into a folder of its own.
# Sign-off pairs that netlist with the routed one, and its stages guide the
# project's equivalence step.
LOST_SYNTH_BUILD    = $(LOST_BUILD)/flow
LOST_MAKE           = $(MAKE) --no-print-directory GRADE=lp
LOST_SYNTH_VARS     = FLOW_BUILD=$(LOST_SYNTH_BUILD) LP_RTL_DIR=$(LOST_SRC)/rtl
LOST_SCAN           = SCAN_BUILD=$(LOST_BUILD)/scan SCAN_PLACED_DB=$(LOST_ECO_DB) SCAN_STITCH_LOG=$(LOST_ECO_LOG)
LOST_RESET          = RESET_BUILD=$(LOST_BUILD)/reset RESET_BENCH=$(LOST_SRC)/tests/reset/reset_x_tb.sv \
                      RESET_PASS="$(LOST_RESET_PASS)"
LOST_RESET_PASS     = 19 passed, 0 failed

.PHONY: lp-eco-src lp-eco-design lp-eco-synth lp-eco lp-eco-checks lp-eco-clock lp-eco-vt lp-eco-scan-shift \
        lp-eco-scan-bad lp-eco-reset-x lp-eco-reset-x-routed lp-eco-equiv lp-eco-floorplan lp-eco-route-markers \
        lp-eco-views lp-eco-edges lp-eco-timing lp-eco-edited-runs lp-eco-routed-runs lp-eco-gates signoff-lp-eco signoff-run-lp-eco \
        release-lp-eco

ifneq ($(GRADE),lp)

# ---------------------------------------------------------------- patched copy
# The copy is made again only when a patch or release 1.4's copy changes in
# content. Release 1.4's faults are rewritten to plant their faults in it.
lp-eco-src: $(LOST_SRC)/.patched

$(LOST_BUILD)/inputs.sha256: $(LP_SRC)/.patched FORCE
	@mkdir -p $(@D)
	@{ cat $(LP_BUILD)/inputs.sha256; sha256sum $(LOST_PATCHES) $(LOST_RELEASE_FAULTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(LOST_SRC)/.patched: $(LOST_BUILD)/inputs.sha256
	rm -rf $(LOST_SRC) $(LOST_BUILD)/faults
	mkdir -p $(LOST_SRC) $(LOST_BUILD)/faults
	cp -r $(LP_SRC)/. $(LOST_SRC)/
	rm -f $(LOST_SRC)/.patched
	for patch in $(LOST_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(LOST_SRC) < $$patch || exit 1; \
	done
	for fault in $(LOST_RELEASE_FAULTS); do \
	  sed 's#build/lp/src/#$(LOST_SRC)/#g; s#build/eco-reset/src/#$(LOST_SRC)/#g; s#$(RECORD_SRC)/#$(LOST_SRC)/#g' $$fault \
	    > $(LOST_BUILD)/faults/$$(basename $$fault); \
	done
	touch $@

lp-eco-design: lp-eco-src
	@$(PYTHON) grade/design_json.py $(LOST_SRC)/design.json $(LOST_DESIGN) --period-ns $(LP_PERIOD_NS) \
	    --config lp/settings.mk --sdc lp/func.sdc --copy build/eco-reset/src $(LOST_SRC)

lp-eco-synth: lp-eco-src
	$(LOST_MAKE) synth $(LOST_SYNTH_VARS)

# ---------------------------------------------------------------- layout
lp-eco: lp-eco-src lp-route
	$(LOST_MAKE) lost-eco-layout

# ---------------------------------------------------------------- own checks
lp-eco-clock: lp-eco
	$(LOST_MAKE) lost-eco-clock

lp-eco-vt: lp-eco
	$(VT_CHECK) $(LOST_ECO_NETLIST)

lp-eco-scan-shift: lp-eco
	$(LOST_MAKE) scan-shift $(LOST_SCAN)

# The LOST flop taken out of its chain in a copy of the routed netlist must
# fail the chain trace: it is a used spare on no chain, and chain 0 is one
# flop short of the ECO's count.
LOST_SCAN_BAD       = $(LOST_BUILD)/scan/bad

lp-eco-scan-bad: lp-eco-scan-shift
	@mkdir -p $(LOST_SCAN_BAD)
	$(PYTHON) tests/scan/break_chain.py $(LOST_BUILD)/scan/placed.v $(LOST_BUILD)/scan/good/chains.json \
	    --flop $$(sed -n 's/^lost eco: scan chain [0-9]*, \([^ ]*\) joins.*/\1/p' $(LOST_ECO_LOG)) \
	    --output $(LOST_SCAN_BAD)/placed.v
	@if $(PYTHON) tests/scan/scan_chains.py $(LOST_SCAN_BAD)/placed.v --stitch-log $(LOST_ECO_LOG) \
	    --out-dir $(LOST_SCAN_BAD)/chains > $(LOST_SCAN_BAD)/chains.log 2>&1; then \
	    echo "scan check passed with the LOST flop off its chain"; exit 1; fi
	@grep "FAIL" $(LOST_SCAN_BAD)/chains.log
	@grep -q "scan flops on no chain, the first spare_" $(LOST_SCAN_BAD)/chains.log \
	    || { echo "scan check failed, but not on the unchained LOST flop"; exit 1; }
	@echo "scan check failed with the LOST flop off its chain, as it must"

lp-eco-reset-x: lp-eco-src
	$(LOST_MAKE) reset-x $(LOST_RESET) $(LOST_SYNTH_VARS)

lp-eco-reset-x-routed: lp-eco-scan-shift
	$(LOST_MAKE) reset-x-placed $(LOST_SCAN) $(LOST_RESET)

# The routed netlist must equal the patched RTL.
lp-eco-equiv: lp-eco lp-eco-synth
	$(LOST_MAKE) equiv $(LOST_SYNTH_VARS) EQUIV_BUILD=$(LOST_BUILD)/equiv EQUIV_PLACED_DB=$(LOST_ECO_DB)

# Outline, pins, pin order and macro places against release 1.4's routed DEF.
lp-eco-floorplan: lp-eco
	$(PYTHON) $(FLOORPLAN_SCRIPT) --layout lp --floorplan-def build/lp/flow/2_6_pdn.def \
	    --placed-def build/lp/flow/3_3_detail_place.def --routed-def $(LOST_ECO_DEF) \
	    --lef $(call floorplan_lefs,RVT LVT) --reference-def $(LOST_START_DEF) \
	    --settings flow/settings.mk lp/settings.mk

# The netlist written right after the edits, before routing, is run through
# the chain trace only for its simulation copy.
LOST_EDITED         = $(LOST_BUILD)/scan-edited

# The gate-level runs take minutes each, so they go side by side in one make,
# which takes the copies as they are: two makes that hash a copy's inputs at
# once trip over each other's scratch file.
LOST_AS_MADE        = $(addprefix -o ,build/eco/inputs.sha256 build/eco-reset/inputs.sha256 \
                      build/record-path/inputs.sha256 build/lp/inputs.sha256 $(LOST_BUILD)/inputs.sha256)

lp-eco-edited-runs: lp-eco
	@mkdir -p $(LOST_EDITED)
	$(PYTHON) tests/scan/scan_chains.py $(LOST_ECO_RESULTS)/6_1_lost_eco_edited.v --stitch-log $(LOST_ECO_LOG) \
	    --out-dir $(LOST_EDITED) > $(LOST_EDITED)/chains.log 2>&1 || { cat $(LOST_EDITED)/chains.log; exit 1; }
	$(MAKE) --no-print-directory $(LOST_AS_MADE) lp-eco-gate-runs NETLIST=$(LOST_EDITED)/netlist.v

lp-eco-routed-runs: lp-eco-scan-shift
	$(MAKE) --no-print-directory $(LOST_AS_MADE) lp-eco-gate-runs NETLIST=$(LOST_BUILD)/scan/good/netlist.v

lp-eco-gates: lp-eco-scan-shift
	$(MAKE) --no-print-directory $(LOST_AS_MADE) -j 3 lp-eco-gate-release lp-eco-edited-runs lp-eco-routed-runs \
	    NUM_THREADS=$$(( $(NUM_THREADS) / 3 > 0 ? $(NUM_THREADS) / 3 : 1 ))

lp-eco-timing: lp-eco
	$(LOST_MAKE) lost-eco-timing

lp-eco-checks: lp-eco-clock lp-eco-vt lp-eco-scan-shift lp-eco-scan-bad lp-eco-reset-x lp-eco-reset-x-routed \
               lp-eco-equiv lp-eco-floorplan lp-eco-timing lp-eco-bench lp-eco-bench-release lp-eco-gates

# The changed nets' M6 wires against release 1.4's M6 edges over the derated
# capacity, which make lp-trace lists.
lp-eco-edges: lp-eco lp-trace
	$(PYTHON) eco/lost/edge_crossings.py $(LOST_ECO_REPORTS)/changes.rpt $(LOST_ECO_DEF) build/lp-trace/m6_edges.tsv

# ---------------------------------------------------------------- hand-off views
lp-eco-views: lp-eco
	$(LOST_MAKE) views VIEWS_DB=$(LOST_ECO_DB) VIEWS_GDS=$(LOST_ECO_GDS) VIEWS_SDC_DIR=lp \
	    VIEWS_DIR=$(LOST_BUILD)/handoff

# ---------------------------------------------------------------- sign-off
signoff-lp-eco: lp-eco lp-eco-design lp-eco-synth lp-eco-checks
	$(MAKE) --no-print-directory signoff-run-lp-eco

release-lp-eco:
	$(MAKE) --no-print-directory signoff-lp-eco SIGNOFF_FLAGS=--release

else

# ---------------------------------------------------------------- ECO on release 1.4, read with GRADE=lp
.PHONY: lost-eco-layout lost-eco-clock lost-eco-timing

lost-eco-layout: $(LOST_ECO_GDS) $(LOST_ECO_RESULTS)/routed.png $(LOST_ECO_REPORTS)/changes.rpt

$(LOST_ECO_RESULTS)/6_1_lost_eco.inputs: $(LOST_START_DB) FORCE
	@mkdir -p $(LOST_ECO_REPORTS) $(LOST_ECO_LOGS) $(LOST_ECO_FINAL)
	@{ sha256sum $(LOST_START_DB) $(SDC_FUNC) flow/lost_eco.tcl flow/corners.tcl flow/summary.tcl; \
	   printf '%s\n' '$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_TRUNK_LAYERS) $(ROUTE_ADJUSTMENT)' \
	     '$(DETAIL_ROUTE_ITERATIONS) $(FILL_CELLS) $(SCAN_CHAINS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A marker left by the router stops the flow here: the database is moved
# aside, so that nothing after it starts.
$(LOST_ECO_DB): $(LOST_ECO_RESULTS)/6_1_lost_eco.inputs
	$(call timed,lost eco,LOST_ECO_RESULTS=$(LOST_ECO_RESULTS) LOST_ECO_REPORTS=$(LOST_ECO_REPORTS) \
	    FLOW_REPORTS=$(LOST_ECO_REPORTS) LOST_ECO_FINAL=$(LOST_ECO_FINAL) LOST_ECO_START_DB=$(LOST_START_DB) \
	    LOST_ECO_SDC=$(SDC_FUNC) \
	    $(call place_and_route,flow/lost_eco.tcl,$(LOST_ECO_LOG)),$(LOST_ECO_LOG))
	@grep "^lost eco: \|^scan chain" $(LOST_ECO_LOG)
	@$(call route_markers_stop,$@,$(call route_markers,$(LOST_ECO_REPORTS)/lost_eco_route_drc.rpt,$(LOST_ECO_LOG)) \
	    && $(call route_markers,$(LOST_ECO_REPORTS)/lost_eco_final_drc.rpt,$(LOST_ECO_LOG)))

$(LOST_ECO_FINAL)/stream.inputs: $(LOST_ECO_DB) FORCE
	$(call inputs,$(LOST_ECO_DEF) flow/stream_gds.py,$(CELL_VT) $(MACRO_NAMES) $(GDS_EMPTY_CELLS))

$(LOST_ECO_GDS): $(LOST_ECO_FINAL)/stream.inputs
	$(call timed,lost eco stream,$(STREAM_PYTHON) flow/stream_gds.py --def $(LOST_ECO_DEF) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY_CELLS)' --output $@ \
	    > $(LOST_ECO_LOGS)/6_2_stream.log 2>&1,$(LOST_ECO_LOGS)/6_2_stream.log)
	@grep "^stream:" $(LOST_ECO_LOGS)/6_2_stream.log

$(LOST_ECO_RESULTS)/routed_picture.inputs: $(LOST_ECO_DB) FORCE
	$(call inputs,$(LOST_ECO_DEF) flow/picture.tcl,$(PICTURE_RESOLUTION))

$(LOST_ECO_RESULTS)/routed.png: $(LOST_ECO_RESULTS)/routed_picture.inputs
	$(call timed,lost eco picture,PICTURE_DEF=$(LOST_ECO_DEF) PICTURE_FILE=$@ \
	    $(call draw,$(LOST_ECO_LOGS)/6_3_picture.log),$(LOST_ECO_LOGS)/6_3_picture.log)

# Cells, places, nets and wires against release 1.4
$(LOST_ECO_REPORTS)/changes.rpt: $(LOST_ECO_DB) flow/def_changes.py
	$(PYTHON) flow/def_changes.py $(LOST_START_DEF) $(LOST_ECO_DEF) --lengths > $@
	@grep "^def changes:" $@

lost-eco-clock: $(LOST_ECO_DB)
	$(call timed,lost eco clock check,CLOCK_CHECK_DB=$(LOST_ECO_DB) \
	    $(call CLOCK_CHECK,$(LOST_ECO_LOGS)/clock_check.log),$(LOST_ECO_LOGS)/clock_check.log)
	@grep "clock check:" $(LOST_ECO_LOGS)/clock_check.log

# Setup at SS and hold at FF of every path into the ECO's new nets, in both
# modes, on extracted routes.
lost-eco-timing: $(LOST_ECO_DB)
	@for mode in func shift; do \
	  sdc=$(SDC_FUNC); test $$mode = shift && sdc=$(SDC_SHIFT); \
	  LOST_TIMING_DB=$(LOST_ECO_DB) LOST_TIMING_SDC=$$sdc LOST_TIMING_MODE=$$mode \
	    LOST_TIMING_REPORTS=$(LOST_ECO_REPORTS) \
	    $(call place_and_route,flow/lost_eco_timing.tcl,$(LOST_ECO_LOGS)/timing_$$mode.log) \
	    || { tail -n 20 $(LOST_ECO_LOGS)/timing_$$mode.log; exit 1; }; \
	  grep "^lost timing:" $(LOST_ECO_LOGS)/timing_$$mode.log; \
	done

endif
