# ----------------------------------------------------------------------------
# bench.mk : testbench build and runs in Verilator
# ----------------------------------------------------------------------------

BENCH_DIR       ?= build/bench
BENCH_TOP       := gardiner_pa_tb
BENCH_RUNS      := workload random_a random_b backpressure errors registers \
                   resets conflicts latency decoder_edges
BENCH_PERIOD    ?= 1.176
BENCH_JOBS      ?= 4
BENCH_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL       := rtl/gardiner_pa_pkg.sv \
                   $(filter-out rtl/gardiner_pa_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   $(sort $(wildcard macros/*.sv))
BENCH_TB        := $(shell cat tb/files.f)
BENCH_BINARY    := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# A run passes when its last line, apart from the simulator's own closing
# lines, is BENCH PASS and no failure was printed. Arguments: log, name.
define bench_verdict
last=$$(grep -v '^- ' $(1) | tail -n 1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1); \
then echo "pass  $(2)"; true; \
else echo "FAIL  $(2), see $(1)"; grep -m 5 '] ERROR\|^ERROR' $(1); false; fi
endef

.PHONY: bench bench-build

# ---------------------------------------------------------------- build
bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB) tb/files.f
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(BENCH_JOBS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	  $(BENCH_KIT_CELLS) $(BENCH_RTL) -f tb/files.f > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator.log; exit 1; }

# ---------------------------------------------------------------- runs
bench-run-%: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@$(BENCH_BINARY) +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$*.log 2>&1; \
	  $(call bench_verdict,$(BENCH_DIR)/logs/$*.log,$*)

bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  { $(call bench_verdict,$$log,$$run); } || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
