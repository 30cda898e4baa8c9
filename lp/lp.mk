# ----------------------------------------------------------------------------
# lp.mk : targets of the low-power release
# ----------------------------------------------------------------------------
# The release is release 1.1's copy with the record-path mend and the macro
# clock gates of lp/rtl.patch, laid out again from synthesis to GDS at 850 MHz in release
# 1.1's outline, pins and macro places. Its stages are the frozen flow's, run
# by make with GRADE=lp into build/lp (lp/settings.mk), with its own clock
# tree stage.

LP_BUILD            = build/lp
LP_SRC              = $(LP_BUILD)/src
LP_FLOW             = $(LP_BUILD)/flow
LP_ROUTED_DB        = $(LP_FLOW)/5_3_finish.odb
LP_PLACED_DEF       = $(LP_FLOW)/3_3_detail_place.def
LP_CONFIG           = signoff/gardiner_pa_lp.toml
LP_DESIGN           = $(LP_BUILD)/design.json
LP_PERIOD_NS        = 1.176
LP_MAKE             = $(MAKE) --no-print-directory GRADE=lp

# Sign-off reads the copy's paths from the project's root, so the copy must
# stay at this path.
LP_PATCHES          = lp/rtl.patch lp/spec.patch
LP_FAULTS           = $(sort $(wildcard lp/faults/*.patch))
LP_RELEASE_FAULTS   = $(sort $(wildcard eco/reset/faults/*.patch)) $(RECORD_FAULTS)

LP_RESET            = RESET_BUILD=$(LP_BUILD)/reset RESET_BENCH=$(LP_SRC)/tests/reset/reset_x_tb.sv \
                      RESET_PASS="$(RESET_ECO_RESET_PASS)"
LP_SCAN             = SCAN_BUILD=$(LP_BUILD)/scan SCAN_PLACED_DB=$(LP_ROUTED_DB)

LP_BENCH            = $(MAKE) --no-print-directory -C $(LP_SRC) -f tb/bench.mk \
                      FLOW_HOME=$(FLOW_HOME) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

# The workload run of the copy's bench on the routed netlist, zero delay, with
# the simulation copy that the scan check writes.
LP_GATE_BENCH       = $(LP_BUILD)/gate-bench
LP_GATE_RTL         = $(abspath $(SIM_KIT_CELLS) $(LP_BUILD)/scan/good/netlist.v $(SIM_MACROS))

.PHONY: lp-src lp-design lp-bench lp-shares lp-synth lp-place lp-route lp-checks lp-scan-shift \
        lp-scan-shift-bad lp-reset-x lp-reset-x-routed lp-equiv lp-equiv-placed lp-check-flow lp-workload \
        lp-gates lp-early lp-views lp-trace signoff-lp release-lp

ifneq ($(GRADE),lp)

# ---------------------------------------------------------------- patched copy
# The copy is the mended copy with this release's patches, made again only
# when a patch or the copy below it changes in content. The mended copy's
# fault patches are rewritten to plant their faults in this copy.
lp-src: $(LP_SRC)/.patched

$(LP_BUILD)/inputs.sha256: $(RECORD_SRC)/.patched FORCE
	@mkdir -p $(@D)
	@{ cat $(RECORD_BUILD)/inputs.sha256; sha256sum $(LP_PATCHES) $(LP_RELEASE_FAULTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(LP_SRC)/.patched: $(LP_BUILD)/inputs.sha256
	rm -rf $(LP_SRC) $(LP_BUILD)/faults
	mkdir -p $(LP_SRC) $(LP_BUILD)/faults
	cp -r $(RECORD_SRC)/. $(LP_SRC)/
	rm -f $(LP_SRC)/.patched
	for patch in $(LP_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	for fault in $(LP_RELEASE_FAULTS); do \
	  sed 's#build/eco-reset/src/#$(LP_SRC)/#g; s#$(RECORD_SRC)/#$(LP_SRC)/#g' $$fault \
	    > $(LP_BUILD)/faults/$$(basename $$fault); \
	done
	touch $@

lp-design: lp-src
	@$(PYTHON) grade/design_json.py $(LP_SRC)/design.json $(LP_DESIGN) --period-ns $(LP_PERIOD_NS) \
	    --config lp/settings.mk --sdc lp/func.sdc --copy $(RESET_ECO_SRC) $(LP_SRC)

# ---------------------------------------------------------------- bench and enable shares
lp-bench: lp-src
	@$(LP_BENCH) bench BENCH_DIR=../bench

# The locked workload run with a monitor of the macros' enables bound into
# the bench, on release 1.1's copy and on this release's copy.
define lp_shares
	@mkdir -p $(2)
	cd $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_THREADS) \
	  --top-module gardiner_pa_tb -Mdir $(abspath $(2))/verilator -CFLAGS -O0 $(abspath $(BENCH_KIT_CELLS)) \
	  rtl/gardiner_pa_pkg.sv $$(ls rtl/*.sv | grep -v '/gardiner_pa_pkg.sv$$') macros/*.sv $$(cat tb/files.f) \
	  $(abspath lp/enable_monitor.sv) > $(abspath $(2))/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
	cd $(1) && $(abspath $(2))/verilator/Vgardiner_pa_tb +test=workload +case_dir=tests/cases \
	  +period_ns=$(LP_PERIOD_NS) > $(abspath $(2))/workload.log 2>&1
	@grep -q '^BENCH PASS' $(2)/workload.log || { echo "lp-shares: workload run failed, see $(2)/workload.log"; exit 1; }
	@grep '^SHARE\|^FIGURE' $(2)/workload.log
endef

lp-shares: eco-reset-src lp-src
	$(call lp_shares,$(RESET_ECO_SRC),$(LP_BUILD)/shares-1.1)
	$(call lp_shares,$(LP_SRC),$(LP_BUILD)/shares)

# Every bench run on this release's copy with lp/enable_check.sv bound into
# the bench: in every clk edge out of scan shift, each macro whose enable is
# high must find its gate's enable high. The copy with a bank gate that
# misses the fill write must fail the check.
LP_CHECK_RUNS       = workload random_a random_b backpressure errors registers resets conflicts latency \
                      decoder_edges negative_deltas reset_outputs window_refill masked_walk
LP_CHECK_FAULT      = lp/faults/bank_fill_missed.patch

# $(call lp_enable_check,SOURCES,BUILD,PASS COMMAND)
define lp_enable_check
	@mkdir -p $(2)
	cd $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(NUM_THREADS) \
	  --top-module gardiner_pa_tb -Mdir $(abspath $(2))/verilator -CFLAGS -O0 $(abspath $(BENCH_KIT_CELLS)) \
	  rtl/gardiner_pa_pkg.sv $$(ls rtl/*.sv | grep -v '/gardiner_pa_pkg.sv$$') macros/*.sv $$(cat tb/files.f) \
	  $(abspath lp/enable_check.sv) > $(abspath $(2))/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
	@rm -f $(2)/*.log.run
	@for run in $(LP_CHECK_RUNS); do \
	  arguments="+test=$$run"; test $$run = reset_outputs && arguments="$$arguments +case=resets"; \
	  (cd $(1) && timeout 300 $(abspath $(2))/verilator/Vgardiner_pa_tb $$arguments \
	    +case_dir=tests/cases +period_ns=$(LP_PERIOD_NS)) > $(2)/$$run.log.run 2>&1 || true; \
	done
	@$(PYTHON) lp/enable_verdict.py $(3) $(addprefix $(2)/,$(addsuffix .log.run,$(LP_CHECK_RUNS)))
endef

.PHONY: lp-enable-check lp-enable-check-bad

lp-enable-check: lp-src
	$(call lp_enable_check,$(LP_SRC),$(LP_BUILD)/enable-check,--expect pass)

lp-enable-check-bad: lp-src
	rm -rf $(LP_BUILD)/enable-check-bad/src
	mkdir -p $(LP_BUILD)/enable-check-bad/src
	cp -r $(LP_SRC)/. $(LP_BUILD)/enable-check-bad/src/
	patch -p4 -F0 -s --no-backup-if-mismatch -d $(LP_BUILD)/enable-check-bad/src < $(LP_CHECK_FAULT)
	$(call lp_enable_check,$(LP_BUILD)/enable-check-bad/src,$(LP_BUILD)/enable-check-bad,--expect miss)

# ---------------------------------------------------------------- layout
lp-synth: lp-src
	$(LP_MAKE) synth

lp-place: lp-src
	$(LP_MAKE) place

lp-route: lp-src
	$(LP_MAKE) route

# ---------------------------------------------------------------- own checks
lp-scan-shift: lp-route
	$(LP_MAKE) scan-shift $(LP_SCAN)

# One flop of chain 3 bypassed in a copy of the routed netlist must fail that
# chain alone.
lp-scan-shift-bad: lp-scan-shift
	$(LP_MAKE) scan-shift-bad $(LP_SCAN)

lp-reset-x: lp-src
	$(LP_MAKE) reset-x $(LP_RESET)

lp-reset-x-routed: lp-scan-shift
	$(LP_MAKE) reset-x-placed $(LP_SCAN) $(LP_RESET)

# The routed netlist must equal the copy's RTL.
lp-equiv: lp-route
	$(LP_MAKE) equiv EQUIV_BUILD=$(LP_BUILD)/equiv EQUIV_PLACED_DB=$(LP_ROUTED_DB)

lp-equiv-placed: lp-place
	$(LP_MAKE) equiv EQUIV_BUILD=$(LP_BUILD)/equiv-placed

# Unconstrained endpoints and constraints that match nothing, in both modes.
lp-check-flow: lp-place
	$(LP_MAKE) check-flow

lp-workload: lp-scan-shift
	@$(LP_BENCH) bench-run-workload BENCH_DIR=$(abspath $(LP_GATE_BENCH)) \
	    BENCH_RTL="$(LP_GATE_RTL)" BENCH_KIT_CELLS= BENCH_PERIOD=$(LP_PERIOD_NS)
	@grep '^FIGURE' $(LP_GATE_BENCH)/logs/workload.log

# Clock-gating setup at SS and hold at FF of every macro gate, and the clock
# arrival at every macro clock pin, on the routed database.
lp-gates: lp-route
	$(LP_MAKE) gate-report gate-report-bad

# The clock and threshold checks must fail on the placed block, which has no
# tree, and on the routed netlist made all SLVT.
lp-checks: lp-route
	$(MAKE) --no-print-directory check-floorplan-lp check-floorplan-lp-bad
	$(LP_MAKE) check-clock check-clock-bad check-vt check-vt-bad
	$(MAKE) --no-print-directory lp-scan-shift lp-scan-shift-bad lp-reset-x lp-reset-x-routed lp-equiv \
	    lp-workload lp-gates

# The M6 edges over the derated capacity and the bank gates' enable paths
# (Low-Power Release, sections 8.6 and 8.7). The global route is run again on
# pinned threads, since its count of edges changes with their number.
lp-trace: lp-route
	$(LP_MAKE) layout-trace NUM_THREADS=4

# ---------------------------------------------------------------- hand-off views
LP_VIEWS            = VIEWS_DB=$(LP_ROUTED_DB) VIEWS_GDS=$(LP_FLOW)/final/$(DESIGN_TOP).gds \
                      VIEWS_SDC_DIR=lp VIEWS_DIR=$(LP_BUILD)/handoff

lp-views: lp-route
	$(LP_MAKE) views $(LP_VIEWS)

# ---------------------------------------------------------------- sign-off
lp-early: lp-place lp-design
	signoff run $(LP_CONFIG) --early $(LP_PLACED_DEF) -j $(NUM_THREADS) --out build/signoff-early-lp

signoff-lp: lp-route lp-design lp-checks
	signoff run $(LP_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/gardiner_pa_lp

release-lp:
	$(MAKE) --no-print-directory signoff-lp SIGNOFF_FLAGS=--release

else

# ---------------------------------------------------------------- layout trace, read with GRADE=lp
.PHONY: layout-trace

TRACE_DIR            = build/lp-trace

layout-trace: $(FLOW_RESULTS)/5_3_finish.odb
	@mkdir -p $(TRACE_DIR)
	TRACE_PART=edges TRACE_DB=$(FLOW_RESULTS)/5_1_global_route.odb TRACE_CONGESTION=$(FLOW_REPORTS)/congestion.rpt \
	    TRACE_REROUTE=1 TRACE_DIR=$(TRACE_DIR) $(call place_and_route,lp/layout_trace.tcl,$(TRACE_DIR)/edges.log)
	TRACE_PART=enable TRACE_DB=$(FLOW_RESULTS)/5_3_finish.odb TRACE_DIR=$(TRACE_DIR) \
	    $(call place_and_route,lp/layout_trace.tcl,$(TRACE_DIR)/enable.log)
	@grep -h "^layout trace:" $(TRACE_DIR)/edges.log $(TRACE_DIR)/enable.log

# ---------------------------------------------------------------- gate report, read with GRADE=lp
.PHONY: gate-report gate-report-bad

gate-report: $(FLOW_RESULTS)/5_3_finish.odb
	$(call timed,gate report,GATE_REPORT_DB=$(FLOW_RESULTS)/5_3_finish.odb GATE_REPORT_MOVE= \
	    $(call place_and_route,lp/gate_report.tcl,$(LOGS)/gate_report.log),$(LOGS)/gate_report.log)
	@grep "^gate report:" $(LOGS)/gate_report.log

# The queue's read gate moved ahead of the tree must fail the check of the
# queue's two clocks.
GATE_REPORT_BAD_GATE = u_queue.u_store_read_gate.u_icg

gate-report-bad: $(FLOW_RESULTS)/5_3_finish.odb
	@if GATE_REPORT_DB=$(FLOW_RESULTS)/5_3_finish.odb GATE_REPORT_MOVE=$(GATE_REPORT_BAD_GATE) \
	    $(call place_and_route,lp/gate_report.tcl,$(LOGS)/gate_report_bad.log); then \
	    echo "gate report passed a queue gate moved ahead of the tree"; exit 1; fi
	@grep "^gate report: FAIL" $(LOGS)/gate_report_bad.log
	@grep -q "^gate report: FAIL u_queue.u_store.u_macro has its clocks" $(LOGS)/gate_report_bad.log \
	    || { echo "gate report failed on the moved gate, but not at the queue's clocks"; exit 1; }
	@echo "gate report failed on the moved queue gate, as it must"

endif
