# ----------------------------------------------------------------------------
# equiv.mk : equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

EQUIV_TOOL           = eqcheck
EQUIV_BUILD          = build/equiv
EQUIV_PLACED_DB      = $(FLOW_RESULTS)/3_3_detail_place.odb
EQUIV_THREADS       ?= $(NUM_THREADS)
EQUIV_BUDGET         = 600
EQUIV_CLOCKS         = clk clk_reg
EQUIV_REMOVED_PORTS  = scan_out
EQUIV_CONSTANTS      = scan_en: 0
EQUIV_BAD_SWAP       = AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R

# eqcheck refuses paths through a symbolic link, and build/ is one, so it runs
# in the resolved folder.
EQUIV_REAL           = $(shell readlink -m $(EQUIV_BUILD))

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
EQUIV_LIBRARY_DIR    = $(PLATFORM_DIR)/lib/NLDM
EQUIV_CELL_GROUPS    = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                       SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQUIV_LIBERTY        = $(foreach vt,$(CELL_VT),$(foreach group,$(EQUIV_CELL_GROUPS),\
                           $(EQUIV_LIBRARY_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
                       $(foreach macro,$(MACRO_NAMES),$(EQUIV_LIBRARY_DIR)/$(macro).lib)

comma               := ,
empty               :=
space               := $(empty) $(empty)

# $(call quoted_list,WORDS): 'a', 'b' for the job file
quoted_list          = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(strip $(1)))))

.PHONY: equiv equiv-bad

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------
$(EQUIV_BUILD)/placed.v: $(EQUIV_PLACED_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	$(call timed,placed netlist,NETLIST_DB=$(EQUIV_PLACED_DB) NETLIST_FILE=$@ \
	    $(call place_and_route,flow/write_netlist.tcl,$(EQUIV_BUILD)/write_netlist.log),$(EQUIV_BUILD)/write_netlist.log)

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
$(EQUIV_BUILD)/reference.v: $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(@D)
	$(call timed,reference,$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_BUILD)/reference.findings \
	    -o $@ $(RTL_FILES) > $(EQUIV_BUILD)/reference.log 2>&1,$(EQUIV_BUILD)/reference.log)

$(SYNTH_STAGES)/hints.lec: $(SYNTH_NETLIST)
	@test -f $@ || { echo "equiv: synthesis left no stages in $(SYNTH_STAGES)"; exit 1; }

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# eqcheck also refuses inputs in its working folder, so each run has its own
# folder with the inputs one level below it.

# $(call equiv_prepare,FOLDER,NETLIST_OPTIONS)
define equiv_prepare
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@cp $(EQUIV_BUILD)/reference.v $(EQUIV_BUILD)/reference.v.boxes $(1)/inputs/
	@cp -r $(SYNTH_STAGES) $(1)/inputs/stages
	$(PYTHON) tools/equiv_netlist.py $(EQUIV_BUILD)/placed.v $(1)/inputs/netlist.v \
	    --remove-port $(EQUIV_REMOVED_PORTS) $(2)
	@sed -e "s|@TOP@|$(DESIGN_TOP)|" \
	    -e "s|@LIBERTY_FILES@|$(call quoted_list,$(EQUIV_LIBERTY))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    tools/equiv_job.yaml.in > $(1)/job.yaml
endef

# $(call equiv_check,FOLDER): exit 0 equivalent, 1 not, 2 no answer, 3 to 5 refused
equiv_check = (cd $(1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1)

EQUIV_INPUTS = $(EQUIV_BUILD)/placed.v $(EQUIV_BUILD)/reference.v $(SYNTH_STAGES)/hints.lec \
               tools/equiv_job.yaml.in tools/equiv_netlist.py

equiv: $(EQUIV_INPUTS)
	$(call equiv_prepare,$(EQUIV_BUILD)/good,)
	$(call timed,equiv,$(call equiv_check,$(EQUIV_REAL)/good),$(EQUIV_BUILD)/good/eqcheck.out)
	@grep -o "Verdict.*" $(EQUIV_BUILD)/good/eqcheck.out

# One gate of a copy of the netlist is changed, and the check must find the
# difference (exit 1). Any other exit, a pass or no answer, fails the target.
equiv-bad: $(EQUIV_INPUTS)
	$(call equiv_prepare,$(EQUIV_BUILD)/bad,--swap $(EQUIV_BAD_SWAP))
	@status=0; $(call equiv_check,$(EQUIV_REAL)/bad) || status=$$?; \
	grep -o "Verdict.*" $(EQUIV_BUILD)/bad/eqcheck.out; \
	if [ $$status -eq 1 ]; then echo "equivalence check failed on the changed gate, as it must"; \
	else echo "equivalence check gave exit $$status on the changed gate, not 1"; exit 1; fi

# ----------------------------------------------------------------------------
# ECO netlist
# ----------------------------------------------------------------------------
# The routed ECO netlist must equal the patched RTL, and must differ from the
# frozen RTL (exit 1). The patched synthesis stages guide both runs.
EQUIV_ECO_BUILD      = build/equiv-eco
EQUIV_ECO_REAL       = $(shell readlink -m $(EQUIV_ECO_BUILD))
EQUIV_ECO_STAGES     = $(ECO_SYNTH_DIR)/stages

.PHONY: equiv-eco equiv-eco-frozen

$(EQUIV_ECO_BUILD)/eco.v: $(ECO_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	$(call timed,eco netlist,NETLIST_DB=$(ECO_DB) NETLIST_FILE=$@ \
	    $(call place_and_route,flow/write_netlist.tcl,$(EQUIV_ECO_BUILD)/write_netlist.log),$(EQUIV_ECO_BUILD)/write_netlist.log)

$(EQUIV_ECO_BUILD)/patched.v: $(ECO_NETLIST) tools/equiv.mk
	@mkdir -p $(@D)
	$(call timed,patched reference,$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_ECO_BUILD)/patched.findings \
	    -o $@ $(ECO_RTL_FILES) > $(EQUIV_ECO_BUILD)/patched.log 2>&1,$(EQUIV_ECO_BUILD)/patched.log)

# $(call equiv_eco_prepare,FOLDER,REFERENCE,NETLIST,STAGES)
define equiv_eco_prepare
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@cp $(2) $(1)/inputs/reference.v
	@cp $(2).boxes $(1)/inputs/reference.v.boxes
	@cp -r $(4) $(1)/inputs/stages
	$(PYTHON) tools/equiv_netlist.py $(3) $(1)/inputs/netlist.v \
	    --remove-port $(EQUIV_REMOVED_PORTS)
	@sed -e "s|@TOP@|$(DESIGN_TOP)|" \
	    -e "s|@LIBERTY_FILES@|$(call quoted_list,$(EQUIV_LIBERTY))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	    -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    tools/equiv_job.yaml.in > $(1)/job.yaml
endef

EQUIV_ECO_INPUTS = $(EQUIV_ECO_BUILD)/eco.v $(EQUIV_ECO_BUILD)/patched.v $(EQUIV_BUILD)/reference.v \
                   tools/equiv_job.yaml.in tools/equiv_netlist.py

equiv-eco: $(EQUIV_ECO_INPUTS)
	$(call equiv_eco_prepare,$(EQUIV_ECO_BUILD)/patched,$(EQUIV_ECO_BUILD)/patched.v,$(EQUIV_ECO_BUILD)/eco.v,$(EQUIV_ECO_STAGES))
	$(call timed,equiv eco,$(call equiv_check,$(EQUIV_ECO_REAL)/patched),$(EQUIV_ECO_BUILD)/patched/eqcheck.out)
	@grep -o "Verdict.*" $(EQUIV_ECO_BUILD)/patched/eqcheck.out

equiv-eco-frozen: $(EQUIV_ECO_INPUTS)
	$(call equiv_eco_prepare,$(EQUIV_ECO_BUILD)/frozen,$(EQUIV_BUILD)/reference.v,$(EQUIV_ECO_BUILD)/eco.v,$(EQUIV_ECO_STAGES))
	@status=0; $(call equiv_check,$(EQUIV_ECO_REAL)/frozen) || status=$$?; \
	grep -o "Verdict.*" $(EQUIV_ECO_BUILD)/frozen/eqcheck.out; \
	if [ $$status -eq 1 ]; then echo "the ECO netlist differs from the frozen RTL, as it must"; \
	else echo "equivalence of the ECO netlist with the frozen RTL gave exit $$status, not 1"; exit 1; fi

# ----------------------------------------------------------------------------
# Reset ECO netlist
# ----------------------------------------------------------------------------
# The routed netlist of the reset ECO must equal the RTL with both patch series
# applied, and must differ from release 1.0, the negative-delta RTL (exit 1).
EQUIV_RESET_BUILD    = build/equiv-reset-eco
EQUIV_RESET_REAL     = $(shell readlink -m $(EQUIV_RESET_BUILD))
EQUIV_RESET_STAGES   = $(RESET_ECO_SYNTH_DIR)/stages

.PHONY: equiv-reset-eco equiv-reset-eco-release

$(EQUIV_RESET_BUILD)/eco.v: $(RESET_ECO_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	$(call timed,reset eco netlist,NETLIST_DB=$(RESET_ECO_DB) NETLIST_FILE=$@ \
	    $(call place_and_route,flow/write_netlist.tcl,$(EQUIV_RESET_BUILD)/write_netlist.log),$(EQUIV_RESET_BUILD)/write_netlist.log)

$(EQUIV_RESET_BUILD)/patched.v: $(RESET_ECO_SYNTHESIS) tools/equiv.mk
	@mkdir -p $(@D)
	$(call timed,reset eco reference,$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_RESET_BUILD)/patched.findings \
	    -o $@ $(RESET_ECO_RTL_FILES) > $(EQUIV_RESET_BUILD)/patched.log 2>&1,$(EQUIV_RESET_BUILD)/patched.log)

EQUIV_RESET_INPUTS = $(EQUIV_RESET_BUILD)/eco.v $(EQUIV_RESET_BUILD)/patched.v $(EQUIV_ECO_BUILD)/patched.v \
                     tools/equiv_job.yaml.in tools/equiv_netlist.py

equiv-reset-eco: $(EQUIV_RESET_INPUTS)
	$(call equiv_eco_prepare,$(EQUIV_RESET_BUILD)/patched,$(EQUIV_RESET_BUILD)/patched.v,$(EQUIV_RESET_BUILD)/eco.v,$(EQUIV_RESET_STAGES))
	$(call timed,equiv reset eco,$(call equiv_check,$(EQUIV_RESET_REAL)/patched),$(EQUIV_RESET_BUILD)/patched/eqcheck.out)
	@grep -o "Verdict.*" $(EQUIV_RESET_BUILD)/patched/eqcheck.out

equiv-reset-eco-release: $(EQUIV_RESET_INPUTS)
	$(call equiv_eco_prepare,$(EQUIV_RESET_BUILD)/release,$(EQUIV_ECO_BUILD)/patched.v,$(EQUIV_RESET_BUILD)/eco.v,$(EQUIV_RESET_STAGES))
	@status=0; $(call equiv_check,$(EQUIV_RESET_REAL)/release) || status=$$?; \
	grep -o "Verdict.*" $(EQUIV_RESET_BUILD)/release/eqcheck.out; \
	if [ $$status -eq 1 ]; then echo "the reset ECO netlist differs from the release 1.0 RTL, as it must"; \
	else echo "equivalence of the reset ECO netlist with the release 1.0 RTL gave exit $$status, not 1"; exit 1; fi
