# ----------------------------------------------------------------------------
# Makefile : build targets of the Gardiner-PA block
# ----------------------------------------------------------------------------

NUM_THREADS ?= 8

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/settings.mk
# GRADE=1g builds the 1.0 GHz grade with the same stages, in its own folder.
ifeq ($(GRADE),1g)
include grade/settings.mk
include tools/grade.mk
endif
# GRADE=compact builds the compact derivative in its own folder.
ifeq ($(GRADE),compact)
include compact/settings.mk
include tools/compact.mk
endif
# GRADE=lp builds the low-power release.
ifeq ($(GRADE),lp)
include lp/settings.mk
include tools/lp.mk
endif
include flow/flow.mk
include flow/vt_stages.mk
include flow/checks/checks.mk
include eco/reset/reset.mk
include eco/record/record.mk
include flow/reset_eco.mk
include flow/views.mk
include tools/equiv.mk
include model/model.mk
include tb/bench.mk
include tools/simulator.mk
include tools/scan.mk
include murphi/model.mk
include eco/eco.mk
include grade/grade.mk
include compact/compact.mk
include lp/lp.mk
include eco/lost/lost.mk
include eco/lost/bench.mk
include ci.mk

.PHONY: synth floorplan place checks check-floorplan check-floorplan-bad check-flow check-flow-bad \
        route route-checks check-clock check-clock-bad check-vt check-vt-bad signoff-timing \
        all signoff own-checks views eco eco-checks eco-scan-shift eco-reset-x check-eco-clock \
        check-eco-vt signoff-frozen signoff-eco release eco-reset reset-eco-checks reset-eco-scan-shift \
        reset-eco-reset-x reset-eco-reset-x-routed reset-eco-reset-x-release signoff-reset-eco release-1g \
        signoff-builds signoff-run-frozen signoff-run-eco signoff-run-reset-eco signoff-run-1g signoff-run-compact \
        signoff-run-lp

synth: $(SYNTH_NETLIST)

floorplan: $(FLOW_RESULTS)/2_6_pdn.odb

place: $(FLOW_REPORTS)/place_summary.rpt $(FLOW_RESULTS)/placed.png

checks: check-floorplan check-floorplan-bad check-flow check-flow-bad

route: $(FINAL_GDS) $(FLOW_RESULTS)/routed.png $(FLOW_RESULTS)/clock_tree.png

route-checks: check-clock check-clock-bad check-vt check-vt-bad

eco: $(ECO_GDS) $(ECO_RESULTS)/routed.png $(ECO_EDITED_NETLIST)

views: $(VIEWS)

# ---------------------------------------------------------------- checks of the ECO
# The scan chains and the reset are checked again on the ECO's routed netlist
# and on the patched RTL.
eco-scan-shift: $(ECO_DB)
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=build/scan-eco SCAN_PLACED_DB=$(ECO_DB)

eco-reset-x: eco-src
	$(MAKE) --no-print-directory reset-x RESET_BUILD=build/reset-eco RTL_FILES="$(ECO_RTL_FILES)"

eco-checks: check-eco-clock check-eco-vt eco-scan-shift eco-reset-x equiv-eco equiv-eco-frozen \
            eco-bench eco-bench-frozen

# ---------------------------------------------------------------- checks of the reset ECO
# The four-state reset check runs on the twice-patched RTL and on the routed
# netlist, with the copy's bench, which also checks the outputs at the fall of
# each reset.
RESET_ECO_RESET_PASS = 15 passed, 0 failed

reset-eco-scan-shift: $(RESET_ECO_DB)
	$(MAKE) --no-print-directory scan-shift SCAN_BUILD=build/scan-reset-eco SCAN_PLACED_DB=$(RESET_ECO_DB)

reset-eco-reset-x: eco-reset-src
	$(MAKE) --no-print-directory reset-x RESET_BUILD=build/reset-reset-eco RTL_FILES="$(RESET_ECO_RTL_FILES)" \
	    RESET_BENCH=$(RESET_ECO_SRC)/tests/reset/reset_x_tb.sv RESET_PASS="$(RESET_ECO_RESET_PASS)"

reset-eco-reset-x-routed: reset-eco-scan-shift
	$(MAKE) --no-print-directory reset-x-placed SCAN_BUILD=build/scan-reset-eco SCAN_PLACED_DB=$(RESET_ECO_DB) \
	    RESET_BUILD=build/reset-reset-eco RESET_BENCH=$(RESET_ECO_SRC)/tests/reset/reset_x_tb.sv \
	    RESET_PASS="$(RESET_ECO_RESET_PASS)"

# The copy's bench on the release 1.0 RTL must fail at the falls of the resets.
RESET_RELEASE_SIM    = build/reset-reset-eco/release

reset-eco-reset-x-release: eco-src eco-reset-src
	@mkdir -p $(RESET_RELEASE_SIM)
	@printf '%s\n' $(SIM_CLOCK_GATE_CELLS) $(ECO_RTL_FILES) $(SIM_MACROS) \
	    $(RESET_ECO_SRC)/tests/reset/reset_x_tb.sv > $(RESET_RELEASE_SIM)/files.f
	$(call simulate,$(RESET_RELEASE_SIM),$(RESET_TOP),)
	$(call expect_fail,$(RESET_RELEASE_SIM),^FAIL  rst_n alone: core outputs 0 at the fall of rst_n,12 passed$(comma) 3 failed)

reset-eco-checks: check-reset-eco-clock check-reset-eco-vt reset-eco-scan-shift reset-eco-reset-x \
                  reset-eco-reset-x-routed reset-eco-reset-x-release equiv-reset-eco equiv-reset-eco-release \
                  eco-reset-bench eco-reset-bench-release

# ---------------------------------------------------------------- whole build and sign-off
all: route

own-checks: checks route-checks scan-shift scan-shift-bad reset-x reset-x-bad equiv

# The seven layouts and their own checks are built one after the other. Their
# sign-off runs then go in SIGNOFF_JOBS lanes side by side, each run on
# SIGNOFF_THREADS threads, since a run only reads the layouts and writes its
# own folder. A lane takes the runs in turn.
#
# The number of lanes follows from memory. SIGNOFF_PEAK_GB is the largest
# peak measured of one whole sign-off run with its children
# (scripts/peak_memory.py, which writes each run's figure to
# build/signoff-memory), rounded up; doc/build.rst gives the measurements.
# The clean build of release 1.4 measured 12.7 to 16.8 GB (GiB) for the six
# runs on 5 threads each, and a run's peak grows with its threads: on the 7
# threads of two lanes the 1.0 GHz grade's run, the largest, reached 19.5 GB,
# so 20 GB a run and two lanes. SIGNOFF_MEMORY_GB leaves 8 GB of the
# machine's 48 GB to the system.
SIGNOFF_FLAGS     ?= --record
SIGNOFF_PEAK_GB   ?= 20
SIGNOFF_MEMORY_GB ?= 40
SIGNOFF_JOBS      ?= $(shell expr $(SIGNOFF_MEMORY_GB) / $(SIGNOFF_PEAK_GB))
SIGNOFF_THREADS   ?= $(shell expr $$(nproc) / $(SIGNOFF_JOBS))
SIGNOFF_RUNS       = signoff-run-lp-eco signoff-run-lp signoff-run-compact signoff-run-1g signoff-run-reset-eco \
                     signoff-run-eco signoff-run-frozen

# $(call signoff_lane,N): the runs of lane N, every SIGNOFF_JOBS-th from the Nth
signoff_lane       = $(subst $(space),$(comma),$(strip $(foreach index,$(shell seq $(1) $(SIGNOFF_JOBS) \
                     $(words $(SIGNOFF_RUNS))),$(word $(index),$(SIGNOFF_RUNS)))))
SIGNOFF_LANES      = $(foreach lane,$(shell seq 1 $(SIGNOFF_JOBS)),$(SIGNOFF_THREADS):$(call signoff_lane,$(lane)))

# $(call signoff_run,CONFIG,NAME): one whole run, its peak memory measured
signoff_run        = $(PYTHON) scripts/peak_memory.py --output build/signoff-memory/$(2).txt -- \
                     signoff run $(1) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(2)

signoff: signoff-builds
	@echo "signoff: $(words $(SIGNOFF_RUNS)) runs in $(SIGNOFF_JOBS) lanes of $(SIGNOFF_THREADS) threads:" \
	    "$(SIGNOFF_LANES)"
	LANES_DIR=build/signoff-lanes scripts/ci_steps.sh $(SIGNOFF_LANES)

signoff-builds: route own-checks eco eco-checks eco-reset reset-eco-checks record-path-model record-path-bench-release \
                grade-route grade-design grade-checks \
                check-floorplan-grade check-floorplan-grade-bad compact-route compact-design compact-checks \
                lp-route lp-design lp-checks lp-enable-check lp-enable-check-bad lp-eco lp-eco-design lp-eco-synth \
                lp-eco-checks
	$(MAKE) --no-print-directory check-route-markers check-route-markers-bad

signoff-frozen: route own-checks
	$(MAKE) --no-print-directory signoff-run-frozen

signoff-eco: eco eco-checks
	$(MAKE) --no-print-directory signoff-run-eco

signoff-reset-eco: eco-reset reset-eco-checks
	$(MAKE) --no-print-directory signoff-run-reset-eco

signoff-run-frozen:
	$(call signoff_run,$(SIGNOFF_CONFIG),gardiner_pa)

signoff-run-eco:
	$(call signoff_run,$(ECO_SIGNOFF_CONFIG),gardiner_pa_eco)

signoff-run-reset-eco:
	$(call signoff_run,$(RESET_ECO_CONFIG),gardiner_pa_reset_eco)

signoff-run-1g:
	$(call signoff_run,$(GRADE_CONFIG),gardiner_pa_1g)

signoff-run-compact:
	$(call signoff_run,$(COMPACT_CONFIG),gardiner_pa_compact)

signoff-run-lp:
	$(call signoff_run,$(LP_CONFIG),gardiner_pa_lp)

signoff-run-lp-eco:
	$(call signoff_run,$(LOST_CONFIG),gardiner_pa_lp_eco)

# A release run compares its figures with the record of an earlier make signoff.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

release-1g:
	$(MAKE) --no-print-directory signoff-1g SIGNOFF_FLAGS=--release
