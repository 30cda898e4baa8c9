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

# The testbench prints its first 40 errors only, and on release 1.0 the first
# failure of axi_arvalid is the 31st. So the run is repeated on the copy's RTL
# with each output's gate alone left open, where that output's failure comes
# first, and once with every gate closed. A stand-in for rtl/reset_gate.sv
# opens the gate that +open_gate names.
RESET_GATE_MODEL    ?= eco/reset/reset_gate_open.sv
RESET_GATE_DIR      = $(RESET_ECO_DIR)/bench-gates
RESET_GATE_FILES    = $(abspath $(RESET_ECO_SRC)/rtl/gardiner_pa_pkg.sv \
                      $(filter-out %/gardiner_pa_pkg.sv %/reset_gate.sv,$(sort $(wildcard $(RESET_ECO_SRC)/rtl/*.sv))) \
                      $(RESET_GATE_MODEL) $(sort $(wildcard $(RESET_ECO_SRC)/macros/*.sv)))
RESET_GATE_RUNS     = none tile_cmd_ready tri_valid axi_arvalid axi_rready reg_ack

# the two binaries are built side by side, with half the jobs each
RESET_RELEASE_JOBS  ?= 2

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

# A binary is built again when its file list changes, since make sees only the
# files' times. Arguments: bench folder, file list.
define reset_bench_list
mkdir -p $(1); \
echo $(2) | tr ' ' '\n' > $(1)/rtl.list.new; \
cd $(1) && if cmp -s rtl.list.new rtl.list; then rm -f rtl.list.new; \
  else rm -rf verilator; mv -f rtl.list.new rtl.list; fi
endef

# The directed run must fail on release 1.0 by its reset-output checks alone,
# by each output's own checks when only that output's gate is open, and must
# pass with every gate closed.
eco-reset-bench-release: eco-src eco-reset-src
	@$(call reset_bench_list,$(RESET_RELEASE_DIR),$(RESET_RELEASE_FILES))
	@$(call reset_bench_list,$(RESET_GATE_DIR),$(RESET_GATE_FILES))

	@$(RESET_ECO_BENCH) -s bench-build BENCH_JOBS=$(RESET_RELEASE_JOBS) BENCH_DIR=../bench-release \
	    BENCH_RTL="$(RESET_RELEASE_FILES)" & release=$$!; \
	  $(RESET_ECO_BENCH) -s bench-build BENCH_JOBS=$(RESET_RELEASE_JOBS) BENCH_DIR=../bench-gates \
	    BENCH_RTL="$(RESET_GATE_FILES)" & gates=$$!; \
	  status=0; wait $$release || status=1; wait $$gates || status=1; exit $$status

	@rm -f $(RESET_RELEASE_DIR)/$(RESET_RELEASE_RUN).log $(RESET_RELEASE_DIR)/$(RESET_RELEASE_RUN).status \
	  $(RESET_GATE_DIR)/*.log $(RESET_GATE_DIR)/*.status
	@status=0; \
	  (cd $(RESET_ECO_SRC) && timeout 300 ../bench-release/verilator/Vgardiner_pa_tb $(RESET_RELEASE_ARGS) \
	    +period_ns=$(BENCH_PERIOD)) > $(RESET_RELEASE_DIR)/$(RESET_RELEASE_RUN).log 2>&1 || status=$$?; \
	  echo $$status > $(RESET_RELEASE_DIR)/$(RESET_RELEASE_RUN).status
	@for gate in $(RESET_GATE_RUNS); do \
	  status=0; \
	  (cd $(RESET_ECO_SRC) && timeout 300 ../bench-gates/verilator/Vgardiner_pa_tb $(RESET_RELEASE_ARGS) \
	    +open_gate=$$gate +period_ns=$(BENCH_PERIOD)) > $(RESET_GATE_DIR)/$$gate.log 2>&1 || status=$$?; \
	  echo $$status > $(RESET_GATE_DIR)/$$gate.status; \
	done

	@$(PYTHON) eco/reset/release_verdict.py $(RESET_RELEASE_DIR)/$(RESET_RELEASE_RUN).log \
	  $$(cat $(RESET_RELEASE_DIR)/$(RESET_RELEASE_RUN).status) $(RESET_GATE_DIR)
