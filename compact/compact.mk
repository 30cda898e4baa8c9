# ----------------------------------------------------------------------------
# compact.mk : targets of the compact derivative
# ----------------------------------------------------------------------------
# The derivative is release 1.1's function with the record-path mend, the copy
# that eco/record/record.mk writes, laid out again from synthesis to GDS at 850 MHz in
# a smaller die with release 1.1's pins and pin order. Its stages are the
# frozen flow's, run by make with GRADE=compact into build/compact
# (compact/settings.mk).

COMPACT_BUILD         = build/compact
COMPACT_FLOW          = $(COMPACT_BUILD)/flow
COMPACT_ROUTED_DB     = $(COMPACT_FLOW)/5_3_finish.odb
COMPACT_PLACED_DEF    = $(COMPACT_FLOW)/3_3_detail_place.def
COMPACT_CONFIG        = signoff/gardiner_pa_compact.toml
COMPACT_DESIGN        = $(COMPACT_BUILD)/design.json
COMPACT_PERIOD_NS     = 1.176
COMPACT_MAKE          = $(MAKE) --no-print-directory GRADE=compact

COMPACT_RESET         = RESET_BUILD=$(COMPACT_BUILD)/reset RESET_BENCH=$(RECORD_SRC)/tests/reset/reset_x_tb.sv \
                        RESET_PASS="$(RESET_ECO_RESET_PASS)"
COMPACT_SCAN          = SCAN_BUILD=$(COMPACT_BUILD)/scan SCAN_PLACED_DB=$(COMPACT_ROUTED_DB)

# The workload run of the copy's bench on the routed netlist, zero delay, with
# the simulation copy that the scan check writes.
COMPACT_GATE_BENCH    = $(COMPACT_BUILD)/gate-bench
COMPACT_GATE_RTL      = $(abspath $(SIM_KIT_CELLS) $(COMPACT_BUILD)/scan/good/netlist.v $(SIM_MACROS))

.PHONY: compact-src compact-design compact-synth compact-place compact-route compact-checks \
        compact-check-floorplan compact-scan-shift compact-scan-shift-bad compact-reset-x \
        compact-reset-x-routed compact-equiv compact-equiv-placed compact-check-flow compact-workload compact-early \
        compact-views signoff-compact release-compact

ifneq ($(GRADE),compact)

# ---------------------------------------------------------------- sources
compact-src: record-path-src

compact-design: record-path-src
	@$(PYTHON) grade/design_json.py $(RECORD_SRC)/design.json $(COMPACT_DESIGN) \
	    --period-ns $(COMPACT_PERIOD_NS) --config compact/settings.mk --sdc compact/func.sdc \
	    --copy $(RESET_ECO_SRC) $(RECORD_SRC)

# ---------------------------------------------------------------- layout
compact-synth: compact-src
	$(COMPACT_MAKE) synth

compact-place: compact-src
	$(COMPACT_MAKE) place

compact-route: compact-src
	$(COMPACT_MAKE) route

# ---------------------------------------------------------------- own checks
# The floorplan check holds the routed block to the plan and to release 1.1's
# pins, and must fail on bad settings and on a reference with two pins swapped.
compact-check-floorplan: compact-route
	$(MAKE) --no-print-directory check-floorplan-compact check-floorplan-compact-bad

compact-scan-shift: compact-route
	$(COMPACT_MAKE) scan-shift $(COMPACT_SCAN)

# One flop of chain 3 bypassed in a copy of the routed netlist must fail that
# chain alone.
compact-scan-shift-bad: compact-scan-shift
	$(COMPACT_MAKE) scan-shift-bad $(COMPACT_SCAN)

compact-reset-x: compact-src
	$(COMPACT_MAKE) reset-x $(COMPACT_RESET)

compact-reset-x-routed: compact-scan-shift
	$(COMPACT_MAKE) reset-x-placed $(COMPACT_SCAN) $(COMPACT_RESET)

# The routed netlist must equal the copy's RTL.
compact-equiv: compact-route
	$(COMPACT_MAKE) equiv EQUIV_BUILD=$(COMPACT_BUILD)/equiv EQUIV_PLACED_DB=$(COMPACT_ROUTED_DB)

compact-equiv-placed: compact-place
	$(COMPACT_MAKE) equiv EQUIV_BUILD=$(COMPACT_BUILD)/equiv-placed

# Unconstrained endpoints and constraints that match nothing, in both modes.
compact-check-flow: compact-place
	$(COMPACT_MAKE) check-flow

compact-workload: compact-scan-shift
	@$(RECORD_BENCH) bench-run-workload BENCH_DIR=$(abspath $(COMPACT_GATE_BENCH)) \
	    BENCH_RTL="$(COMPACT_GATE_RTL)" BENCH_KIT_CELLS= BENCH_PERIOD=$(COMPACT_PERIOD_NS)
	@grep '^FIGURE' $(COMPACT_GATE_BENCH)/logs/workload.log

# The clock and threshold checks must fail on the placed block, which has no
# tree, and on the routed netlist made all SLVT.
compact-checks: compact-route compact-check-floorplan
	$(COMPACT_MAKE) check-clock check-clock-bad check-vt check-vt-bad
	$(MAKE) --no-print-directory compact-scan-shift compact-scan-shift-bad compact-reset-x compact-reset-x-routed \
	    compact-equiv compact-workload

# ---------------------------------------------------------------- hand-off views
COMPACT_VIEWS         = VIEWS_DB=$(COMPACT_ROUTED_DB) VIEWS_GDS=$(COMPACT_FLOW)/final/$(DESIGN_TOP).gds \
                        VIEWS_SDC_DIR=compact VIEWS_DIR=$(COMPACT_BUILD)/handoff

compact-views: compact-route
	$(COMPACT_MAKE) views $(COMPACT_VIEWS)

# ---------------------------------------------------------------- sign-off
compact-early: compact-place compact-design
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_PLACED_DEF) -j $(NUM_THREADS) --out build/signoff-early-compact

signoff-compact: compact-route compact-design compact-checks
	signoff run $(COMPACT_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/gardiner_pa_compact

release-compact:
	$(MAKE) --no-print-directory signoff-compact SIGNOFF_FLAGS=--release

endif
