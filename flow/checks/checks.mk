# ----------------------------------------------------------------------------
# checks.mk : floorplan checks of the grade, the derivative and release 1.4
# ----------------------------------------------------------------------------
# These targets read the layouts' DEFs at fixed paths and build nothing, so
# they give the same result from any make, with or without GRADE. A missing
# DEF fails the check.

FLOORPLAN_SCRIPT           = flow/checks/floorplan_check.py

# The routed layouts are held to release 1.1's routed DEF. With
# FLOORPLAN_STAGE=placed, as in CI, where no layout is routed, the placed
# layouts are held to the frozen placement instead: release 1.0 and release
# 1.1 keep its pins, their order and its macros, as their sign-off's frozen
# tables hold.
FLOORPLAN_STAGE           ?= routed
FLOORPLAN_REFERENCE        = $(if $(filter placed,$(FLOORPLAN_STAGE)),build/flow/3_3_detail_place.def,build/eco-reset/final/$(DESIGN_TOP).def)
floorplan_routed           = $(if $(filter placed,$(FLOORPLAN_STAGE)),--placed-only,--routed-def $(1))
floorplan_routed_file      = $(if $(filter placed,$(FLOORPLAN_STAGE)),,$(1))

# $(call floorplan_lefs,CELL VTS)
floorplan_lefs             = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(subst VT,,$(subst SLVT,SL,$(vt)))_1x_220121a.lef) \
                             $(MACRO_LEFS)

# $(call floorplan_inputs,FILES)
define floorplan_inputs
	@for file in $(1); do test -f $$file || { echo "FAIL  missing input $$file"; exit 1; }; done
endef

# $(call floorplan_must_fail,COMMAND,LOG,BAD INPUT,FAIL LINE)
# A failure for any other reason, such as a missing file, does not count.
define floorplan_must_fail
	@if $(1) > $(2) 2>&1; then tail -n 1 $(2); echo "floorplan check passed $(3)"; exit 1; fi
	@grep '^FAIL' $(2) || tail -n 5 $(2)
	@grep -q '^FAIL  $(4)' $(2) || { echo "floorplan check failed on $(3), but not at '$(4)'"; exit 1; }
	@echo "floorplan check failed on $(3), as it must"
endef

# $(call floorplan_copy,COPY,WHAT): a copy equal to the reference is no fault
define floorplan_copy
	@if cmp -s $(FLOORPLAN_REFERENCE) $(1); then echo "the copy with $(2) equals the reference"; exit 1; fi
endef

.PHONY: check-floorplan-compact check-floorplan-compact-bad check-floorplan-grade check-floorplan-grade-bad \
        check-floorplan-compact-placed check-floorplan-grade-placed check-floorplan-lp check-floorplan-lp-bad \
        check-floorplan-lp-placed

# ----------------------------------------------------------------------------
# Placed layouts, as in CI
# ----------------------------------------------------------------------------
check-floorplan-compact-placed:
	$(MAKE) --no-print-directory check-floorplan-compact check-floorplan-compact-bad FLOORPLAN_STAGE=placed

check-floorplan-grade-placed:
	$(MAKE) --no-print-directory check-floorplan-grade check-floorplan-grade-bad FLOORPLAN_STAGE=placed

check-floorplan-lp-placed:
	$(MAKE) --no-print-directory check-floorplan-lp check-floorplan-lp-bad FLOORPLAN_STAGE=placed

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------
FLOORPLAN_COMPACT_FLOW     = build/compact/flow
FLOORPLAN_COMPACT_CHECKS   = $(FLOORPLAN_COMPACT_FLOW)/checks
FLOORPLAN_COMPACT_DEFS     = $(FLOORPLAN_COMPACT_FLOW)/2_6_pdn.def $(FLOORPLAN_COMPACT_FLOW)/3_3_detail_place.def \
                             $(call floorplan_routed_file,$(FLOORPLAN_COMPACT_FLOW)/final/$(DESIGN_TOP).def)
FLOORPLAN_COMPACT_SETTINGS = flow/settings.mk compact/settings.mk
FLOORPLAN_COMPACT          = $(PYTHON) $(FLOORPLAN_SCRIPT) --layout compact \
                             --floorplan-def $(FLOORPLAN_COMPACT_FLOW)/2_6_pdn.def \
                             --placed-def $(FLOORPLAN_COMPACT_FLOW)/3_3_detail_place.def \
                             $(call floorplan_routed,$(FLOORPLAN_COMPACT_FLOW)/final/$(DESIGN_TOP).def) \
                             --lef $(call floorplan_lefs,RVT LVT)

# Two west pins side by side trade names, and so places.
FLOORPLAN_SWAPPED_PINS     = $(FLOORPLAN_COMPACT_CHECKS)/swapped_pins.def
FLOORPLAN_SWAP_PINS        = awk '$$1 == "-" && $$3 == "+" && $$4 == "NET" \
                             && ($$2 == "tile_cmd_ready" || $$2 == "tile_cmd_valid") \
                             { $$2 = $$5 = ($$2 == "tile_cmd_ready" ? "tile_cmd_valid" : "tile_cmd_ready") } { print }'

FLOORPLAN_COMPACT_REAL     = $(FLOORPLAN_COMPACT) --reference-def $(FLOORPLAN_REFERENCE)
FLOORPLAN_COMPACT_BAD      = $(FLOORPLAN_COMPACT_REAL) --settings $(FLOORPLAN_COMPACT_SETTINGS) flow/checks/bad_compact.mk
FLOORPLAN_COMPACT_SWAP     = $(FLOORPLAN_COMPACT) --reference-def $(FLOORPLAN_SWAPPED_PINS) \
                             --settings $(FLOORPLAN_COMPACT_SETTINGS)

check-floorplan-compact:
	$(FLOORPLAN_COMPACT_REAL) --settings $(FLOORPLAN_COMPACT_SETTINGS)

check-floorplan-compact-bad:
	$(call floorplan_inputs,$(FLOORPLAN_COMPACT_DEFS) $(FLOORPLAN_REFERENCE))
	@mkdir -p $(FLOORPLAN_COMPACT_CHECKS)
	$(call floorplan_must_fail,$(FLOORPLAN_COMPACT_BAD),$(FLOORPLAN_COMPACT_CHECKS)/bad_settings.log,the bad settings file,settings: utilization)
	@$(FLOORPLAN_SWAP_PINS) $(FLOORPLAN_REFERENCE) > $(FLOORPLAN_SWAPPED_PINS)
	$(call floorplan_copy,$(FLOORPLAN_SWAPPED_PINS),two pins swapped)
	$(call floorplan_must_fail,$(FLOORPLAN_COMPACT_SWAP),$(FLOORPLAN_COMPACT_CHECKS)/swapped_pins.log,a reference with two west pins swapped,pins: left edge)

# ----------------------------------------------------------------------------
# 1.0 GHz grade
# ----------------------------------------------------------------------------
# The grade's cells take the SLVT library as well (grade/settings.mk).
FLOORPLAN_GRADE_FLOW       = build/grade/flow
FLOORPLAN_GRADE_CHECKS     = $(FLOORPLAN_GRADE_FLOW)/checks
FLOORPLAN_GRADE_DEFS       = $(FLOORPLAN_GRADE_FLOW)/2_6_pdn.def $(FLOORPLAN_GRADE_FLOW)/3_3_detail_place.def \
                             $(call floorplan_routed_file,$(FLOORPLAN_GRADE_FLOW)/final/$(DESIGN_TOP).def)
FLOORPLAN_GRADE_SETTINGS   = flow/settings.mk grade/settings.mk
FLOORPLAN_GRADE            = $(PYTHON) $(FLOORPLAN_SCRIPT) --layout grade \
                             --floorplan-def $(FLOORPLAN_GRADE_FLOW)/2_6_pdn.def \
                             --placed-def $(FLOORPLAN_GRADE_FLOW)/3_3_detail_place.def \
                             $(call floorplan_routed,$(FLOORPLAN_GRADE_FLOW)/final/$(DESIGN_TOP).def) \
                             --lef $(call floorplan_lefs,RVT LVT SLVT)

# The queue macro one row (270 units) north, and the ring's high half mirrored.
FLOORPLAN_MOVED_MACRO      = $(FLOORPLAN_GRADE_CHECKS)/moved_macro.def
FLOORPLAN_FLIPPED_MACRO    = $(FLOORPLAN_GRADE_CHECKS)/flipped_macro.def
FLOORPLAN_MOVE_MACRO       = awk '$$1 == "-" && $$2 == "u_queue.u_store.u_macro" && $$6 == "(" { $$8 += 270 } { print }'
FLOORPLAN_FLIP_MACRO       = awk '$$1 == "-" && $$2 == "u_fetch.u_ring_high.u_macro" && $$9 == ")" \
                             { $$10 = ($$10 == "N" ? "FN" : "N") } { print }'

FLOORPLAN_GRADE_MOVED      = $(FLOORPLAN_GRADE) --reference-def $(FLOORPLAN_MOVED_MACRO) \
                             --settings $(FLOORPLAN_GRADE_SETTINGS)
FLOORPLAN_GRADE_FLIPPED    = $(FLOORPLAN_GRADE) --reference-def $(FLOORPLAN_FLIPPED_MACRO) \
                             --settings $(FLOORPLAN_GRADE_SETTINGS)

check-floorplan-grade:
	$(FLOORPLAN_GRADE) --reference-def $(FLOORPLAN_REFERENCE) --settings $(FLOORPLAN_GRADE_SETTINGS)

check-floorplan-grade-bad:
	$(call floorplan_inputs,$(FLOORPLAN_GRADE_DEFS) $(FLOORPLAN_REFERENCE))
	@mkdir -p $(FLOORPLAN_GRADE_CHECKS)
	@$(FLOORPLAN_MOVE_MACRO) $(FLOORPLAN_REFERENCE) > $(FLOORPLAN_MOVED_MACRO)
	$(call floorplan_copy,$(FLOORPLAN_MOVED_MACRO),the queue macro moved)
	$(call floorplan_must_fail,$(FLOORPLAN_GRADE_MOVED),$(FLOORPLAN_GRADE_CHECKS)/moved_macro.log,a reference with the queue macro one row north,macros: .* at the reference)
	@$(FLOORPLAN_FLIP_MACRO) $(FLOORPLAN_REFERENCE) > $(FLOORPLAN_FLIPPED_MACRO)
	$(call floorplan_copy,$(FLOORPLAN_FLIPPED_MACRO),a ring macro mirrored)
	$(call floorplan_must_fail,$(FLOORPLAN_GRADE_FLIPPED),$(FLOORPLAN_GRADE_CHECKS)/flipped_macro.log,a reference with a ring macro mirrored,macros: .* at the reference)

# ----------------------------------------------------------------------------
# Low-power release
# ----------------------------------------------------------------------------
# Held to release 1.1's outline, pins, pin order and macro places as the
# grade is, with the same two bad references.
FLOORPLAN_LP_FLOW          = build/lp/flow
FLOORPLAN_LP_CHECKS        = $(FLOORPLAN_LP_FLOW)/checks
FLOORPLAN_LP_DEFS          = $(FLOORPLAN_LP_FLOW)/2_6_pdn.def $(FLOORPLAN_LP_FLOW)/3_3_detail_place.def \
                             $(call floorplan_routed_file,$(FLOORPLAN_LP_FLOW)/final/$(DESIGN_TOP).def)
FLOORPLAN_LP_SETTINGS      = flow/settings.mk lp/settings.mk
FLOORPLAN_LP               = $(PYTHON) $(FLOORPLAN_SCRIPT) --layout lp \
                             --floorplan-def $(FLOORPLAN_LP_FLOW)/2_6_pdn.def \
                             --placed-def $(FLOORPLAN_LP_FLOW)/3_3_detail_place.def \
                             $(call floorplan_routed,$(FLOORPLAN_LP_FLOW)/final/$(DESIGN_TOP).def) \
                             --lef $(call floorplan_lefs,RVT LVT)
FLOORPLAN_LP_MOVED_MACRO   = $(FLOORPLAN_LP_CHECKS)/moved_macro.def
FLOORPLAN_LP_FLIPPED_MACRO = $(FLOORPLAN_LP_CHECKS)/flipped_macro.def

check-floorplan-lp:
	$(FLOORPLAN_LP) --reference-def $(FLOORPLAN_REFERENCE) --settings $(FLOORPLAN_LP_SETTINGS)

check-floorplan-lp-bad:
	$(call floorplan_inputs,$(FLOORPLAN_LP_DEFS) $(FLOORPLAN_REFERENCE))
	@mkdir -p $(FLOORPLAN_LP_CHECKS)
	@$(FLOORPLAN_MOVE_MACRO) $(FLOORPLAN_REFERENCE) > $(FLOORPLAN_LP_MOVED_MACRO)
	$(call floorplan_copy,$(FLOORPLAN_LP_MOVED_MACRO),the queue macro moved)
	$(call floorplan_must_fail,$(FLOORPLAN_LP) --reference-def $(FLOORPLAN_LP_MOVED_MACRO) --settings $(FLOORPLAN_LP_SETTINGS),$(FLOORPLAN_LP_CHECKS)/moved_macro.log,a reference with the queue macro one row north,macros: .* at the reference)
	@$(FLOORPLAN_FLIP_MACRO) $(FLOORPLAN_REFERENCE) > $(FLOORPLAN_LP_FLIPPED_MACRO)
	$(call floorplan_copy,$(FLOORPLAN_LP_FLIPPED_MACRO),a ring macro mirrored)
	$(call floorplan_must_fail,$(FLOORPLAN_LP) --reference-def $(FLOORPLAN_LP_FLIPPED_MACRO) --settings $(FLOORPLAN_LP_SETTINGS),$(FLOORPLAN_LP_CHECKS)/flipped_macro.log,a reference with a ring macro mirrored,macros: .* at the reference)
