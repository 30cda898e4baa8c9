# ----------------------------------------------------------------------------
# scan.mk : scan shift and reset checks in Poppy
# ----------------------------------------------------------------------------

SIM_TOOL             = poppy sim
SIM_TIMEOUT          = 300
SIM_THREADS         ?= 4
SIM_KIT_CELLS        = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SIM_CLOCK_GATE_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
SIM_MACROS           = $(sort $(wildcard macros/*.sv))

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad reset-x-placed

# ----------------------------------------------------------------------------
# Runs and verdicts
# ----------------------------------------------------------------------------
# The cells' specify blocks are turned off, so a netlist runs with zero delays
# and no zero-width timing check sets a flop to X.

# $(call simulate,FOLDER,TOP,OPTIONS): runs FOLDER/files.f into FOLDER/sim.log
define simulate
	@start=$$(date +%s); status=0; \
	timeout $(SIM_TIMEOUT) $(SIM_TOOL) -f $(1)/files.f --top $(2) -nospecify --seed 1 \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) \
	    > $(1)/sim.log 2>&1 || status=$$?; \
	echo "$$status" > $(1)/sim.status; \
	echo "$(2): simulated in $$(( $$(date +%s) - start )) s, exit $$status, log $(1)/sim.log"
endef

# $(call expect_pass,FOLDER,PASS_LINE): exit 0, the pass line, and no failure
define expect_pass
	@grep -v '^pass ' $(1)/sim.log | head -n 20
	@if [ "$$(cat $(1)/sim.status)" = 0 ] && grep -qx '$(2)' $(1)/sim.log && ! grep -q '^FAIL\|ERROR' $(1)/sim.log; \
	then echo "pass  $(2)"; else echo "FAIL  check did not pass, see $(1)/sim.log"; exit 1; fi
endef

# $(call expect_fail,FOLDER,FAIL_LINE,COUNT_LINE): the run must end in the
# simulator's error exit with exactly these failures; a crash, time-out or any
# other failure fails the target.
define expect_fail
	@grep '^FAIL\|ERROR' $(1)/sim.log | head -n 12
	@if [ "$$(cat $(1)/sim.status)" = 1 ] && grep -q '$(2)' $(1)/sim.log && grep -qx '$(3)' $(1)/sim.log; \
	then echo "pass  the check failed on the bad input, as it must"; \
	else echo "FAIL  the check did not fail as expected on the bad input, see $(1)/sim.log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------
# The placed database is taken as it stands. The rule does not depend on it,
# so that a check never starts the placement stages again.
SCAN_BUILD           = build/scan
SCAN_PLACED_DB       = $(FLOW_RESULTS)/3_3_detail_place.odb
SCAN_STITCH_LOG      = $(LOGS)/3_2_scan_stitch.log
SCAN_NETLIST        ?= $(SCAN_BUILD)/placed.v

$(SCAN_BUILD)/placed.v: FORCE
	@mkdir -p $(@D)
	@test -f $(SCAN_PLACED_DB) || { echo "scan: no placed database $(SCAN_PLACED_DB)"; exit 1; }
	@if [ ! -f $@ ] || [ $(SCAN_PLACED_DB) -nt $@ ] || [ flow/write_netlist.tcl -nt $@ ]; then \
	  echo "scan netlist: writing from $(SCAN_PLACED_DB)"; \
	  NETLIST_DB=$(SCAN_PLACED_DB) NETLIST_FILE=$@ \
	    $(call place_and_route,flow/write_netlist.tcl,$(SCAN_BUILD)/write_netlist.log) \
	    || { rm -f $@; tail -n 20 $(SCAN_BUILD)/write_netlist.log; exit 1; }; \
	fi

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_GOOD            = $(SCAN_BUILD)/good
SCAN_BROKEN          = $(SCAN_BUILD)/broken
SCAN_BROKEN_CHAIN    = 3
SCAN_BENCH           = tests/scan/scan_shift_tb.sv
SCAN_TOP             = scan_shift_tb
SCAN_CELLS           = $(SIM_KIT_CELLS) $(SIM_MACROS)
SCAN_PASS            = 8 passed, 0 failed
SCAN_BROKEN_COUNT    = 7 passed, 1 failed

$(SCAN_GOOD)/chains.json: $(SCAN_NETLIST) tests/scan/scan_chains.py FORCE
	@rm -f $@ && mkdir -p $(@D)
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) --out-dir $(@D) \
	    > $(@D)/chains.log 2>&1 || { cat $(@D)/chains.log; rm -f $@; exit 1; }
	@cat $(@D)/chains.log

scan-shift: $(SCAN_GOOD)/chains.json $(SCAN_BENCH)
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_GOOD)/netlist.v $(SCAN_BENCH) > $(SCAN_GOOD)/files.f
	$(call simulate,$(SCAN_GOOD),$(SCAN_TOP),-I $(SCAN_GOOD))
	$(call expect_pass,$(SCAN_GOOD),$(SCAN_PASS))

# One flop in the middle of a chain is bypassed in a copy of the netlist, and
# the bench, given the intact chain lengths, must fail on that chain alone.
scan-shift-bad: $(SCAN_GOOD)/chains.json $(SCAN_BENCH) tests/scan/break_chain.py
	@mkdir -p $(SCAN_BROKEN)
	$(PYTHON) tests/scan/break_chain.py $(SCAN_GOOD)/netlist.v $(SCAN_GOOD)/chains.json \
	    --chain $(SCAN_BROKEN_CHAIN) --output $(SCAN_BROKEN)/netlist.v
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_BROKEN)/netlist.v $(SCAN_BENCH) > $(SCAN_BROKEN)/files.f
	$(call simulate,$(SCAN_BROKEN),$(SCAN_TOP),-I $(SCAN_GOOD))
	$(call expect_fail,$(SCAN_BROKEN),^FAIL  chain $(SCAN_BROKEN_CHAIN):,$(SCAN_BROKEN_COUNT))

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------
RESET_BUILD          = build/reset
RESET_BENCH          = tests/reset/reset_x_tb.sv
RESET_TOP            = reset_x_tb
RESET_BAD_SOURCE     = rtl/stream_fetch.sv
RESET_BAD_REGISTER   = cmd_ready_q
RESET_SOURCES        = $(SIM_CLOCK_GATE_CELLS) $(RTL_FILES) $(SIM_MACROS)
RESET_PASS           = 11 passed, 0 failed
RESET_BAD_COUNT      = 6 passed, 5 failed

reset-x: $(RESET_BENCH)
	@mkdir -p $(RESET_BUILD)/rtl
	@printf '%s\n' $(RESET_SOURCES) $(RESET_BENCH) > $(RESET_BUILD)/rtl/files.f
	$(call simulate,$(RESET_BUILD)/rtl,$(RESET_TOP),)
	$(call expect_pass,$(RESET_BUILD)/rtl,$(RESET_PASS))

# One control flop loses its reset in a scratch copy of its unit, and the
# check must find tile_cmd_ready unknown.
reset-x-bad: $(RESET_BENCH) tests/reset/drop_reset.py
	@mkdir -p $(RESET_BUILD)/bad
	$(PYTHON) tests/reset/drop_reset.py $(RESET_BAD_SOURCE) $(RESET_BAD_REGISTER) \
	    --output $(RESET_BUILD)/bad/$(notdir $(RESET_BAD_SOURCE))
	@printf '%s\n' $(patsubst $(RESET_BAD_SOURCE),$(RESET_BUILD)/bad/$(notdir $(RESET_BAD_SOURCE)),$(RESET_SOURCES)) \
	    $(RESET_BENCH) > $(RESET_BUILD)/bad/files.f
	$(call simulate,$(RESET_BUILD)/bad,$(RESET_TOP),)
	$(call expect_fail,$(RESET_BUILD)/bad,^FAIL  tile_cmd_ready known,$(RESET_BAD_COUNT))

# The same bench on the placed netlist, whose gates carry X where the RTL's
# if statements would drop it.
reset-x-placed: $(SCAN_GOOD)/chains.json $(RESET_BENCH)
	@mkdir -p $(RESET_BUILD)/placed
	@printf '%s\n' $(SCAN_CELLS) $(SCAN_GOOD)/netlist.v $(RESET_BENCH) > $(RESET_BUILD)/placed/files.f
	$(call simulate,$(RESET_BUILD)/placed,$(RESET_TOP),)
	$(call expect_pass,$(RESET_BUILD)/placed,$(RESET_PASS))
