# ----------------------------------------------------------------------------
# simulator.mk : testbench runs in the four-state simulator
# ----------------------------------------------------------------------------

BENCH_POPPY_DIR  ?= $(BENCH_DIR)/poppy
BENCH_POPPY_SEED ?= 1

.PHONY: bench-four-state

$(BENCH_POPPY_DIR)/files.f: $(BENCH_RTL) $(BENCH_TB) tb/files.f
	@mkdir -p $(BENCH_POPPY_DIR)
	@printf '%s\n' $(BENCH_KIT_CELLS) $(BENCH_RTL) $(BENCH_TB) > $@

bench-four-state-%: $(BENCH_POPPY_DIR)/files.f
	@poppy sim -f $< --top $(BENCH_TOP) --seed $(BENCH_POPPY_SEED) \
	  +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_POPPY_DIR)/$*.log 2>&1; \
	  $(call bench_verdict,$(BENCH_POPPY_DIR)/$*.log,$* in poppy)

bench-four-state: $(BENCH_POPPY_DIR)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_POPPY_DIR)/$$run.log; \
	  poppy sim -f $< --top $(BENCH_TOP) --seed $(BENCH_POPPY_SEED) \
	    +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || echo "poppy exited non-zero" >> $$log; \
	  { $(call bench_verdict,$$log,$$run in poppy); } || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BENCH_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
