# ----------------------------------------------------------------------------
# route_markers.mk : stop on markers left by the router
# ----------------------------------------------------------------------------

include tools/route_markers.mk

.PHONY: check-route-markers check-route-markers-bad

ROUTE_MARKERS      = $(PYTHON) flow/checks/route_markers.py

# $(call route_markers,REPORT,LOG)
route_markers      = $(ROUTE_MARKERS) $(1) --sha256 "$(call written_sha256,$(2),$(1))"

# A database with a marker is moved to DATABASE.markers, so that make stops
# there and runs the stage again on the next call.
# $(call route_markers_stop,DATABASE,CHECKS)
route_markers_stop = { $(2); } || { mv -f $(1) $(1).markers; echo "route markers: $(1) moved to $(1).markers"; false; }

# ----------------------------------------------------------------------------
# Reports of each layout
# ----------------------------------------------------------------------------
# $(call detail_route_markers,FLOW BUILD)
detail_route_markers = $(call route_markers,$(1)/reports/route_drc.rpt,$(1)/logs/5_2_detail_route.log)

# The hold ECO of grade/finish.tcl routes only in a round that finds
# endpoints, so its report is read when the log shows such a round. The check
# after fill covers the whole block in every layout.
# $(call finish_route_markers,FLOW BUILD)
finish_route_markers = { ! grep -q '^hold eco: round [0-9]*, [1-9][0-9]* endpoints' $(1)/logs/5_3_finish.log \
                       || $(call route_markers,$(1)/reports/hold_eco_drc.rpt,$(1)/logs/5_3_finish.log); } \
                       && $(call route_markers,$(1)/reports/final_drc.rpt,$(1)/logs/5_3_finish.log)

ECO_ROUTE_MARKERS       = $(call route_markers,$(ECO_REPORTS)/eco_route_drc.rpt,$(ECO_LOGS)/6_1_eco.log) \
                          && $(call route_markers,$(ECO_REPORTS)/eco_final_drc.rpt,$(ECO_LOGS)/6_1_eco.log)
RESET_ECO_ROUTE_MARKERS = $(call route_markers,$(RESET_ECO_REPORTS)/reset_eco_route_drc.rpt,$(RESET_ECO_LOGS)/6_1_reset_eco.log) \
                          && $(call route_markers,$(RESET_ECO_REPORTS)/reset_eco_final_drc.rpt,$(RESET_ECO_LOGS)/6_1_reset_eco.log)

# ----------------------------------------------------------------------------
# Existing layouts
# ----------------------------------------------------------------------------
# The reports are read at fixed paths, so the check gives the same result
# from any make, with or without GRADE. It builds nothing.
# $(call flow_route_markers,FLOW BUILD)
flow_route_markers = $(call detail_route_markers,$(1)) && $(call finish_route_markers,$(1))

check-route-markers:
	@$(call flow_route_markers,build/flow)
	@$(ECO_ROUTE_MARKERS)
	@$(RESET_ECO_ROUTE_MARKERS)
	@$(call flow_route_markers,$(GRADE_FLOW))
	@$(call flow_route_markers,$(COMPACT_FLOW))
	@$(call flow_route_markers,$(LP_FLOW))
	@$(call route_markers,build/lp-eco/layout/reports/lost_eco_route_drc.rpt,build/lp-eco/layout/logs/6_1_lost_eco.log) \
	    && $(call route_markers,build/lp-eco/layout/reports/lost_eco_final_drc.rpt,build/lp-eco/layout/logs/6_1_lost_eco.log)

# ----------------------------------------------------------------------------
# Planted short
# ----------------------------------------------------------------------------
# A copy of the frozen block's detailed route, the smallest routed database,
# takes a wire of one signal net over another's on M3. The router's check of
# a box around it must pass before and find markers after, and the stop that
# the flow runs must fail and move the copy aside.
ROUTE_PROBE_DIR    = build/route-markers
ROUTE_PROBE_DB     = build/flow/5_2_detail_route.odb
ROUTE_PROBE_LAYER  = M3
ROUTE_PROBE_LOG    = $(ROUTE_PROBE_DIR)/probe.log
ROUTE_PROBE_CLEAN  = $(ROUTE_PROBE_DIR)/probe_clean_drc.rpt
ROUTE_PROBE_REPORT = $(ROUTE_PROBE_DIR)/probe_drc.rpt
ROUTE_PROBE_RESULT = $(ROUTE_PROBE_DIR)/probe.odb
ROUTE_PROBE_CHECK  = $(ROUTE_PROBE_DIR)/probe_check.log

check-route-markers-bad:
	@test -f $(ROUTE_PROBE_DB) || { echo "route markers: FAIL no routed database $(ROUTE_PROBE_DB)"; exit 1; }
	@mkdir -p $(ROUTE_PROBE_DIR)
	@rm -f $(ROUTE_PROBE_CLEAN) $(ROUTE_PROBE_REPORT) $(ROUTE_PROBE_RESULT) $(ROUTE_PROBE_RESULT).markers
	$(call timed,route marker probe,ROUTE_PROBE_DB=$(ROUTE_PROBE_DB) ROUTE_PROBE_LAYER=$(ROUTE_PROBE_LAYER) \
	    ROUTE_PROBE_CLEAN=$(ROUTE_PROBE_CLEAN) ROUTE_PROBE_REPORT=$(ROUTE_PROBE_REPORT) \
	    ROUTE_PROBE_RESULT=$(ROUTE_PROBE_RESULT) \
	    $(call place_and_route,flow/checks/route_marker_probe.tcl,$(ROUTE_PROBE_LOG)),$(ROUTE_PROBE_LOG))
	@grep "^route marker probe:" $(ROUTE_PROBE_LOG)
	@$(call route_markers,$(ROUTE_PROBE_CLEAN),$(ROUTE_PROBE_LOG))
	@if { $(call route_markers_stop,$(ROUTE_PROBE_RESULT),$(call route_markers,$(ROUTE_PROBE_REPORT),$(ROUTE_PROBE_LOG))); } \
	    > $(ROUTE_PROBE_CHECK); then cat $(ROUTE_PROBE_CHECK); echo "route markers passed a planted short"; exit 1; fi
	@cat $(ROUTE_PROBE_CHECK)
	@grep -q '^violation type: Short$$' $(ROUTE_PROBE_REPORT) || { echo "the probe's report has no short"; exit 1; }
	@count=$$(grep -c '^violation type:' $(ROUTE_PROBE_REPORT)); \
	    first=$$(sed -n '1s/^violation type: //p' $(ROUTE_PROBE_REPORT)); \
	    grep -qx "route markers: FAIL $$count markers\? in $(ROUTE_PROBE_REPORT), first $$first on $(ROUTE_PROBE_LAYER) at (.*)" \
	    $(ROUTE_PROBE_CHECK) || { echo "route markers failed, but not on the report's first marker"; exit 1; }
	@test -f $(ROUTE_PROBE_RESULT).markers && test ! -e $(ROUTE_PROBE_RESULT) \
	    || { echo "the database with the short was not moved aside"; exit 1; }
	@echo "route markers failed on the planted short and moved its database aside, as they must"
