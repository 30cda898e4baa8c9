# ----------------------------------------------------------------------------
# record.mk : sources and benches of the record-path mend
# ----------------------------------------------------------------------------
# The mended copy is release 1.1's copy with this folder's patches. The 1.0
# GHz grade, the compact derivative and release 1.4's copy are built from it.
# Sign-off reads the copy's paths from the project's root, so the copy must
# stay at this path.
RECORD_BUILD        = build/record-path
RECORD_SRC          = $(RECORD_BUILD)/src
RECORD_PATCHES      = eco/record/rtl.patch eco/record/spec.patch eco/record/verification.patch
RECORD_FAULTS       = $(sort $(wildcard eco/record/faults/*.patch))
RECORD_RELEASE_FAULTS = $(sort $(wildcard eco/reset/faults/*.patch))

RECORD_BENCH        = $(MAKE) --no-print-directory -C $(RECORD_SRC) -f tb/bench.mk \
                      FLOW_HOME=$(FLOW_HOME) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0

# The two directed runs of the mend must fail on release 1.1's RTL, each by
# its own check, with the copy's bench.
RECORD_RELEASE_DIR  = $(RECORD_BUILD)/bench-release
RECORD_RELEASE_FILES = $(abspath $(RESET_ECO_SRC)/rtl/gardiner_pa_pkg.sv \
                       $(filter-out %/gardiner_pa_pkg.sv,$(sort $(wildcard $(RESET_ECO_SRC)/rtl/*.sv))) \
                       $(sort $(wildcard macros/*.sv)))
RECORD_RELEASE_JOBS ?= 2

.PHONY: record-path-src record-path-model record-path-bench record-path-bench-release

# ---------------------------------------------------------------- patched copy
# The copy is made again only when a patch or release 1.1's copy changes in
# content. Release 1.1's faults are rewritten to plant their faults in it.
record-path-src: $(RECORD_SRC)/.patched

$(RECORD_BUILD)/inputs.sha256: $(RESET_ECO_SRC)/.patched FORCE
	@mkdir -p $(@D)
	@{ cat $(RESET_ECO_DIR)/inputs.sha256; sha256sum $(RECORD_PATCHES) $(RECORD_RELEASE_FAULTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(RECORD_SRC)/.patched: $(RECORD_BUILD)/inputs.sha256
	rm -rf $(RECORD_SRC) $(RECORD_BUILD)/faults
	mkdir -p $(RECORD_SRC) $(RECORD_BUILD)/faults
	cp -r $(RESET_ECO_SRC)/. $(RECORD_SRC)/
	rm -f $(RECORD_SRC)/.patched
	for patch in $(RECORD_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(RECORD_SRC) < $$patch || exit 1; \
	done
	for fault in $(RECORD_RELEASE_FAULTS); do \
	  sed 's#build/eco-reset/src/#$(RECORD_SRC)/#g' $$fault > $(RECORD_BUILD)/faults/$$(basename $$fault); \
	done
	touch $@

# ---------------------------------------------------------------- model and benches
record-path-model: record-path-src
	cd $(RECORD_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py
	cd $(RECORD_SRC) && $(PYTHON) model/gen_cases.py --out tests/cases --check

record-path-bench: record-path-src
	@$(RECORD_BENCH) bench BENCH_DIR=../bench

# A binary is built again when its file list changes, since make sees only
# the files' times. Arguments: bench folder, file list.
define record_bench_list
mkdir -p $(1); \
echo $(2) | tr ' ' '\n' > $(1)/rtl.list.new; \
cd $(1) && if cmp -s rtl.list.new rtl.list; then rm -f rtl.list.new; \
  else rm -rf verilator; mv -f rtl.list.new rtl.list; fi
endef

# Each run must end in exactly its count of errors, every printed error of
# its own check. A pass, a crash, a time-out or an error of another kind fails
# the target. Arguments: run, expected verdict, pattern of its errors.
define record_expect_fail
	@status=0; \
	  (cd $(RECORD_SRC) && timeout 300 $(abspath $(RECORD_RELEASE_DIR))/verilator/Vgardiner_pa_tb +test=$(1) \
	    +period_ns=$(BENCH_PERIOD)) > $(RECORD_RELEASE_DIR)/$(1).log 2>&1 || status=$$?; \
	  log=$(RECORD_RELEASE_DIR)/$(1).log; \
	  verdict=$$(grep -m 1 '^BENCH ' $$log); \
	  errors=$$(sed -n 's/^\[[0-9]*\] ERROR //p' $$log); \
	  other=$$(printf '%s\n' "$$errors" | grep -c -v -E '$(3)'); \
	  echo "$(1) on release 1.1's RTL: $$verdict, exit $$status"; \
	  if [ "$$verdict" != "$(2)" ] || grep -q 'watchdog' $$log; then \
	    echo "FAIL  $(1) on release 1.1's RTL did not end with '$(2)', see $$log"; exit 1; fi; \
	  if [ -z "$$errors" ] || [ "$$other" != 0 ]; then \
	    echo "FAIL  $(1) on release 1.1's RTL failed by other checks, see $$log"; exit 1; fi; \
	  printf '%s\n' "$$errors" | head -n 3; \
	  echo "pass  $(1) failed on release 1.1's RTL by its own checks, as it must"
endef

record-path-bench-release: record-path-src
	@$(call record_bench_list,$(RECORD_RELEASE_DIR),$(RECORD_RELEASE_FILES))
	@$(RECORD_BENCH) -s bench-build BENCH_JOBS=$(RECORD_RELEASE_JOBS) BENCH_DIR=$(abspath $(RECORD_RELEASE_DIR)) \
	    BENCH_RTL="$(RECORD_RELEASE_FILES)"
	$(call record_expect_fail,window_refill,BENCH FAIL: 1 errors,^window refill: [0-9]+ cycles without a triangle packet)
	$(call record_expect_fail,masked_walk,BENCH FAIL: 3 errors,left [0-9]+ cycles after its beat|^masked walk: alternate triangle packets)
