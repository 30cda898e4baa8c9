# ----------------------------------------------------------------------------
# bench.mk : testbench runs of release 1.5 and its must-fail runs
# ----------------------------------------------------------------------------

LOST_BENCH          = $(MAKE) --no-print-directory -C $(LOST_SRC) -f tb/bench.mk \
                      FLOW_HOME=$(FLOW_HOME) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 BENCH_JOBS=$(NUM_THREADS)
LOST_RUN            = lost_errors
LOST_PERIOD_NS      = 1.176

# A netlist runs about 40 clk cycles a second against some 18,000 for the
# RTL, so its time-out is longer.
LOST_RTL_TIMEOUT    = 600
LOST_GATE_TIMEOUT   = 3600

# Release 1.4's RTL, and the simulation copy of its routed netlist
LOST_RELEASE_RTL    = $(abspath $(LP_SRC)/rtl/gardiner_pa_pkg.sv \
                      $(filter-out %/gardiner_pa_pkg.sv,$(sort $(wildcard $(LP_SRC)/rtl/*.sv))) \
                      $(sort $(wildcard $(LOST_SRC)/macros/*.sv)))
LOST_RELEASE_NET    = $(LP_BUILD)/scan/good/netlist.v
LOST_GATE_RTL       = $(abspath $(SIM_KIT_CELLS) $(1) $(SIM_MACROS))

# On release 1.4 the run must fail by the ID check first and then by LOST
# checks alone, with exactly this count. The count is the same on the RTL and
# on the routed netlist.
LOST_RELEASE_FIRST  = ID: register 00 reads 47500103, expected 47500203
LOST_RELEASE_KINDS  = ^ID: register 00 reads 47500103, expected 47500203$$|ERROR_STATUS\.LOST reads [01], expected [01]|^further errors are counted but not printed$$
LOST_RELEASE_COUNT  = BENCH FAIL: 36 errors

.PHONY: lp-eco-bench lp-eco-bench-release lp-eco-gate-runs lp-eco-gate-release

# A binary is built again when its file list changes, since make sees only
# the files' times. Arguments: bench folder, file list.
define lost_bench_list
mkdir -p $(1); \
echo $(2) | tr ' ' '\n' > $(1)/rtl.list.new; \
cd $(1) && if cmp -s rtl.list.new rtl.list; then rm -f rtl.list.new; \
  else rm -rf verilator; mv -f rtl.list.new rtl.list; fi
endef

# The run must end in BENCH FAIL, with the ID check first and nothing but
# ID and LOST checks among the errors it prints. A pass, a crash, a time-out
# or an error of another kind fails the target. Arguments: bench folder,
# what ran, time-out in seconds.
define lost_expect_fail
	@rm -f $(1)/$(LOST_RUN).log $(1)/$(LOST_RUN).status
	@status=0; \
	  (cd $(LOST_SRC) && timeout $(3) $(abspath $(1))/verilator/Vgardiner_pa_tb +test=$(LOST_RUN) \
	    +period_ns=$(LOST_PERIOD_NS)) > $(1)/$(LOST_RUN).log 2>&1 || status=$$?; \
	  echo $$status > $(1)/$(LOST_RUN).status
	@log=$(1)/$(LOST_RUN).log; \
	  errors=$$(sed -n 's/^\[[0-9]*\] ERROR //p' $$log); \
	  first=$$(printf '%s\n' "$$errors" | head -n 1); \
	  other=$$(printf '%s\n' "$$errors" | grep -c -v -E '$(LOST_RELEASE_KINDS)'); \
	  lost=$$(printf '%s\n' "$$errors" | grep -c 'ERROR_STATUS\.LOST reads'); \
	  verdict=$$(grep -m 1 '^BENCH ' $$log); \
	  echo "$(LOST_RUN) on $(2): $$verdict, exit $$(cat $(1)/$(LOST_RUN).status)"; \
	  if [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "FAIL  $(LOST_RUN) passed on $(2), see $$log"; exit 1; fi; \
	  if [ "$$verdict" != "$(LOST_RELEASE_COUNT)" ] || grep -q 'watchdog' $$log; then \
	    echo "FAIL  $(LOST_RUN) on $(2) did not end with '$(LOST_RELEASE_COUNT)', see $$log"; exit 1; fi; \
	  if [ "$$first" != "$(LOST_RELEASE_FIRST)" ]; then \
	    echo "FAIL  first error on $(2) is not the ID check: $$first"; exit 1; fi; \
	  if [ "$$other" != 0 ] || [ "$$lost" = 0 ]; then \
	    echo "FAIL  $(LOST_RUN) on $(2) failed by other checks, see $$log"; exit 1; fi; \
	  grep -m 3 '\] ERROR ' $$log; \
	  echo "pass  $(LOST_RUN) failed on $(2) by its ID and LOST checks, as it must"
endef

# ---------------------------------------------------------------- copy's RTL
lp-eco-bench: lp-eco-src
	@$(LOST_BENCH) bench BENCH_DIR=$(abspath $(LOST_BUILD)/bench)

# ---------------------------------------------------------------- release 1.4's RTL
LOST_BENCH_RELEASE  = $(LOST_BUILD)/bench-release

lp-eco-bench-release: lp-eco-src
	@$(call lost_bench_list,$(LOST_BENCH_RELEASE),$(LOST_RELEASE_RTL))
	@$(LOST_BENCH) -s bench-build BENCH_DIR=$(abspath $(LOST_BENCH_RELEASE)) BENCH_RTL="$(LOST_RELEASE_RTL)"
	$(call lost_expect_fail,$(LOST_BENCH_RELEASE),release 1.4's RTL,$(LOST_RTL_TIMEOUT))

# ---------------------------------------------------------------- gate-level netlists
# Zero-delay runs with the kit's cells in place of the RTL and its clock gate.
# Each netlist keeps a binary of its own, named after its path.
LOST_GATE_RUNS      = $(LOST_BUILD)/gate-runs/$(subst /,-,$(patsubst %.v,%,$(NETLIST)))
LOST_GATE_RELEASE   = $(LOST_BUILD)/gate-release

lp-eco-gate-runs: lp-eco-src
	@test -n "$(NETLIST)" && test -f "$(NETLIST)" || { echo "lp-eco-gate-runs: NETLIST=$(NETLIST) is no file"; exit 1; }
	@$(call lost_bench_list,$(LOST_GATE_RUNS),$(call LOST_GATE_RTL,$(NETLIST)))
	@$(LOST_BENCH) -s bench-build BENCH_DIR=$(abspath $(LOST_GATE_RUNS)) BENCH_KIT_CELLS= \
	    BENCH_RTL="$(call LOST_GATE_RTL,$(NETLIST))"
	@echo "gate-level runs on $(NETLIST)"
	@$(LOST_BENCH) bench-run-$(LOST_RUN) bench-run-workload BENCH_DIR=$(abspath $(LOST_GATE_RUNS)) \
	    BENCH_KIT_CELLS= BENCH_RTL="$(call LOST_GATE_RTL,$(NETLIST))" BENCH_PERIOD=$(LOST_PERIOD_NS)
	@grep '^FIGURE' $(LOST_GATE_RUNS)/logs/workload.log

lp-eco-gate-release: lp-eco-src
	@test -f $(LOST_RELEASE_NET) || { echo "lp-eco-gate-release: $(LOST_RELEASE_NET) is missing"; exit 1; }
	@$(call lost_bench_list,$(LOST_GATE_RELEASE),$(call LOST_GATE_RTL,$(LOST_RELEASE_NET)))
	@$(LOST_BENCH) -s bench-build BENCH_DIR=$(abspath $(LOST_GATE_RELEASE)) BENCH_KIT_CELLS= \
	    BENCH_RTL="$(call LOST_GATE_RTL,$(LOST_RELEASE_NET))"
	$(call lost_expect_fail,$(LOST_GATE_RELEASE),release 1.4's routed netlist,$(LOST_GATE_TIMEOUT))
