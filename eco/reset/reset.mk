# ----------------------------------------------------------------------------
# reset.mk : sources and benches of the reset ECO
# ----------------------------------------------------------------------------

# The copy takes the negative-delta patches first and then this series, so it
# holds release 1.0 with the reset gates. Sign-off reads its design.json from
# the project's root, so the copy must stay at this path.
RESET_ECO_DIR       = build/eco-reset
RESET_ECO_SRC       = $(RESET_ECO_DIR)/src
RESET_ECO_PATCHES   = eco/reset/rtl.patch eco/reset/constraints.patch eco/reset/verification.patch \
                      eco/reset/spec.patch
RESET_ECO_COPY      = $(ECO_COPY) constraints
RESET_ECO_CONFIG    = signoff/gardiner_pa_reset_eco.toml
RESET_ECO_SDC_FUNC  = $(RESET_ECO_SRC)/constraints/func.sdc
RESET_ECO_SDC_SHIFT = $(RESET_ECO_SRC)/constraints/shift.sdc
RESET_ECO_RTL_FILES = $$({ ls $(RESET_ECO_SRC)/rtl/$(notdir $(RTL_PACKAGE)); \
                        ls $(RESET_ECO_SRC)/rtl/*.sv | grep -v '/$(notdir $(RTL_PACKAGE))$$'; } | tr '\n' ' ')

# RTL of the must-fail run: release 1.0, the negative-delta copy
RESET_RELEASE_RTL   ?= $(ECO_SRC)/rtl
RESET_RELEASE_DIR   = $(RESET_ECO_DIR)/bench-release
RESET_RELEASE_FILES = $(abspath $(RESET_RELEASE_RTL)/gardiner_pa_pkg.sv \
                      $(filter-out %/gardiner_pa_pkg.sv,$(sort $(wildcard $(RESET_RELEASE_RTL)/*.sv))) \
                      $(sort $(wildcard macros/*.sv)))
RESET_RELEASE_RUN   = reset_outputs
RESET_RELEASE_ARGS  = +test=reset_outputs +case=resets

RESET_ECO_BENCH     = $(MAKE) --no-print-directory -C $(RESET_ECO_SRC) -f tb/bench.mk \
                      FLOW_HOME=$(FLOW_HOME) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

.PHONY: eco-reset-src eco-reset-bench eco-reset-bench-release

# ---------------------------------------------------------------- patched copy
eco-reset-src: $(RESET_ECO_SRC)/.patched

$(RESET_ECO_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@find $(ECO_PATCHES) $(RESET_ECO_PATCHES) $(RESET_ECO_COPY) -type f ! -path '*/__pycache__/*' -print0 \
	  | sort -z | xargs -0 sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(RESET_ECO_SRC)/.patched: $(RESET_ECO_DIR)/inputs.sha256
	rm -rf $(RESET_ECO_SRC)
	mkdir -p $(RESET_ECO_SRC)
	cp -r $(RESET_ECO_COPY) $(RESET_ECO_SRC)/
	find $(RESET_ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES) $(RESET_ECO_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(RESET_ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

$(RESET_ECO_SDC_FUNC) $(RESET_ECO_SDC_SHIFT): $(RESET_ECO_SRC)/.patched ;

# ---------------------------------------------------------------- benches
eco-reset-bench: eco-reset-src
	@$(RESET_ECO_BENCH) bench BENCH_DIR=../bench

# The directed run must fail on release 1.0 by its reset-output checks alone.
# A different RTL gets its own binary, since make cannot see the switch.
eco-reset-bench-release: eco-src eco-reset-src
	@mkdir -p $(RESET_RELEASE_DIR)
	@echo $(RESET_RELEASE_FILES) | tr ' ' '\n' > $(RESET_RELEASE_DIR)/rtl.list.new
	@cd $(RESET_RELEASE_DIR) && if cmp -s rtl.list.new rtl.list; then rm -f rtl.list.new; \
	  else rm -rf verilator; mv -f rtl.list.new rtl.list; fi
	@$(RESET_ECO_BENCH) -s bench-build BENCH_DIR=../bench-release BENCH_RTL="$(RESET_RELEASE_FILES)"
	@status=0; \
	  (cd $(RESET_ECO_SRC) && timeout 300 ../bench-release/verilator/Vgardiner_pa_tb $(RESET_RELEASE_ARGS) \
	    +period_ns=$(BENCH_PERIOD)) > $(RESET_RELEASE_DIR)/$(RESET_RELEASE_RUN).log 2>&1 || status=$$?; \
	  $(PYTHON) eco/reset/release_verdict.py $(RESET_RELEASE_DIR)/$(RESET_RELEASE_RUN).log $$status
