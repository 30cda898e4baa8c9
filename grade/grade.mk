# ----------------------------------------------------------------------------
# grade.mk : targets of the 1.0 GHz grade
# ----------------------------------------------------------------------------
# The grade is release 1.1's function with the record-path mend, the copy that
# eco/record/record.mk writes, built again from synthesis to GDS at a 1.0 ns
# clock in the same outline, pins and pin order. Its stages are the frozen
# flow's, run by make with GRADE=1g into build/grade (grade/settings.mk).

GRADE_BUILD         = build/grade
GRADE_FLOW          = $(GRADE_BUILD)/flow
GRADE_ROUTED_DB     = $(GRADE_FLOW)/5_3_finish.odb
GRADE_PLACED_DEF    = $(GRADE_FLOW)/3_3_detail_place.def
GRADE_CONFIG        = signoff/gardiner_pa_1g.toml
GRADE_DESIGN        = $(GRADE_BUILD)/design.json
GRADE_PERIOD_NS     = 1.0
GRADE_MAKE          = $(MAKE) --no-print-directory GRADE=1g

# The copy's four-state reset bench also checks the gated outputs.
GRADE_RESET_BENCH   = $(RECORD_SRC)/tests/reset/reset_x_tb.sv
GRADE_RESET         = RESET_BUILD=$(GRADE_BUILD)/reset RESET_BENCH=$(GRADE_RESET_BENCH) \
                      RESET_PASS="$(RESET_ECO_RESET_PASS)"
GRADE_SCAN          = SCAN_BUILD=$(GRADE_BUILD)/scan SCAN_PLACED_DB=$(GRADE_ROUTED_DB)

# The workload run of the copy's bench on the routed netlist, zero delay, with
# the simulation copy that the scan check writes (RVT twins of every cell).
GRADE_GATE_BENCH    = $(GRADE_BUILD)/gate-bench
GRADE_GATE_RTL      = $(abspath $(SIM_KIT_CELLS) $(GRADE_BUILD)/scan/good/netlist.v $(SIM_MACROS))

.PHONY: grade-src grade-design grade-synth grade-place grade-route grade-checks grade-scan-shift \
        grade-reset-x grade-reset-x-routed grade-equiv grade-equiv-placed grade-workload grade-power \
        grade-early grade-views signoff-1g

ifneq ($(GRADE),1g)

# ---------------------------------------------------------------- sources
grade-src: record-path-src

grade-design: record-path-src
	@$(PYTHON) grade/design_json.py $(RECORD_SRC)/design.json $(GRADE_DESIGN) --period-ns $(GRADE_PERIOD_NS) \
	    --config grade/settings.mk --sdc grade/func.sdc --copy $(RESET_ECO_SRC) $(RECORD_SRC)

# ---------------------------------------------------------------- layout
grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-src
	$(GRADE_MAKE) place

grade-route: grade-src
	$(GRADE_MAKE) route

# ---------------------------------------------------------------- own checks
grade-scan-shift: grade-route
	$(GRADE_MAKE) scan-shift $(GRADE_SCAN)

grade-reset-x: grade-src
	$(GRADE_MAKE) reset-x $(GRADE_RESET)

grade-reset-x-routed: grade-scan-shift
	$(GRADE_MAKE) reset-x-placed $(GRADE_SCAN) $(GRADE_RESET)

# The routed netlist must equal the copy's RTL.
grade-equiv: grade-route
	$(GRADE_MAKE) equiv EQUIV_BUILD=$(GRADE_BUILD)/equiv EQUIV_PLACED_DB=$(GRADE_ROUTED_DB)

grade-equiv-placed: grade-place
	$(GRADE_MAKE) equiv EQUIV_BUILD=$(GRADE_BUILD)/equiv-placed

grade-workload: grade-scan-shift
	@$(RECORD_BENCH) bench-run-workload BENCH_DIR=$(abspath $(GRADE_GATE_BENCH)) \
	    BENCH_RTL="$(GRADE_GATE_RTL)" BENCH_KIT_CELLS= BENCH_PERIOD=$(GRADE_PERIOD_NS)
	@grep '^FIGURE' $(GRADE_GATE_BENCH)/logs/workload.log

grade-power: grade-route eco-reset
	$(GRADE_MAKE) power-estimate

grade-checks: grade-route
	$(GRADE_MAKE) check-clock check-vt
	$(MAKE) --no-print-directory grade-scan-shift grade-reset-x grade-reset-x-routed grade-equiv \
	    grade-workload grade-power

# ---------------------------------------------------------------- hand-off views
GRADE_VIEWS         = VIEWS_DB=$(GRADE_ROUTED_DB) VIEWS_GDS=$(GRADE_FLOW)/final/$(DESIGN_TOP).gds \
                      VIEWS_SDC_DIR=grade VIEWS_DIR=$(GRADE_BUILD)/handoff

grade-views: grade-route
	$(GRADE_MAKE) views $(GRADE_VIEWS)

# ---------------------------------------------------------------- sign-off
grade-early: grade-place grade-design
	signoff run $(GRADE_CONFIG) --early $(GRADE_PLACED_DEF) -j $(NUM_THREADS) --out build/signoff-early-1g

signoff-1g: grade-route grade-design grade-checks
	signoff run $(GRADE_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/gardiner_pa_1g

endif

ifeq ($(GRADE),1g)

# ---------------------------------------------------------------- power beside the 850 MHz grade
# Both routed databases at their own clk, every net at the same activity, each
# SRAM at the specification's figure for its grade.
POWER_ACTIVITY      = 0.1
POWER_REPORT        = $(GRADE_BUILD)/power.rpt
POWER_RUN           = POWER_VT="$(CELL_VT)" POWER_ACTIVITY=$(POWER_ACTIVITY)

# Release 1.1's database is built by the caller, grade-power: in this make
# the grade's settings would build it wrongly.
power-estimate: $(FLOW_RESULTS)/5_3_finish.odb grade/power.tcl
	@test -f $(RESET_ECO_DB) || { echo "power: no database of release 1.1 at $(RESET_ECO_DB)"; exit 1; }
	$(call timed,power 1.0 GHz,$(POWER_RUN) POWER_DB=$(FLOW_RESULTS)/5_3_finish.odb POWER_SDC=$(SDC_FUNC) \
	    POWER_MACRO_MW=1.77 POWER_NAME=1.0GHz POWER_REPORT=$(GRADE_BUILD)/power_1g.rpt \
	    $(call place_and_route,grade/power.tcl,$(GRADE_BUILD)/power_1g.log),$(GRADE_BUILD)/power_1g.log)
	$(call timed,power 850 MHz,$(POWER_RUN) POWER_DB=$(RESET_ECO_DB) POWER_SDC=$(RESET_ECO_SDC_FUNC) \
	    POWER_MACRO_MW=1.5 POWER_NAME=850MHz POWER_REPORT=$(GRADE_BUILD)/power_850.rpt \
	    $(call place_and_route,grade/power.tcl,$(GRADE_BUILD)/power_850.log),$(GRADE_BUILD)/power_850.log)
	@{ printf '%-10s %11s %13s %13s %13s %13s %15s %13s\n' grade clk internal switching leakage Liberty \
	    'SRAMs added' total; cat $(GRADE_BUILD)/power_850.rpt $(GRADE_BUILD)/power_1g.rpt; } > $(POWER_REPORT)
	@cat $(POWER_REPORT)

endif
