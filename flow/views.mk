# ----------------------------------------------------------------------------
# views.mk : hand-off views of the released block
# ----------------------------------------------------------------------------

# The views that chip integration takes are built from the reset ECO's
# database, release 1.1, into one folder. One session a corner, with that
# corner's libraries alone. The models are written from the functional SDC
# without the ports' driving cell; the SS session also writes the abstract and
# the netlist.
VIEWS_DB      ?= $(RESET_ECO_DB)
VIEWS_GDS     ?= $(RESET_ECO_GDS)
VIEWS_SDC_DIR ?= $(RESET_ECO_SRC)/constraints
VIEWS_DIR     ?= build/handoff
VIEWS_CORNERS  = SS TT FF
VIEWS_SDC      = $(VIEWS_DIR)/func_model.sdc
VIEWS          = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib \
                     $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef) \
                 $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v \
                 $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc $(VIEWS_DIR)/$(DESIGN_TOP).gds

$(VIEWS_DIR)/views.inputs: $(VIEWS_DB) FORCE
	$(call inputs,$(VIEWS_DB) flow/views.tcl $(VIEWS_SDC_DIR)/func.sdc,\
	    $(CELL_VT) $(MACRO_NAMES) $(TAP_CELL) $(FILL_CELLS))

$(VIEWS_SDC): $(VIEWS_SDC_DIR)/func.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

$(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc: $(VIEWS_DIR)/%.sdc: $(VIEWS_SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(VIEWS_DIR)/views.inputs $(VIEWS_SDC)
	$(call timed,views $*,VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$* \
	    VIEWS_ABSTRACT=$(if $(filter SS,$*),1,0) \
	    $(call place_and_route,flow/views.tcl,$(VIEWS_DIR)/7_views_$*.log),$(VIEWS_DIR)/7_views_$*.log)

$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v: $(VIEWS_DIR)/$(DESIGN_TOP)_SS.lib ;

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@
