# ----------------------------------------------------------------------------
# ci.mk : checks run on every landing
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG       = signoff/gardiner_pa.toml
ECO_SIGNOFF_CONFIG   = signoff/gardiner_pa_eco.toml
CI_FUNCTION          = lock,design,bench,coverage,mutants
CI_ECO_FUNCTION      = lock,design,bench

# Seven lanes run side by side, with 15 threads in all: the RTL's function
# checks, the sources of both ECOs, the frozen flow through placement with its
# checks, the 1.0 GHz grade with the mended copy's model and must-fail runs,
# the compact derivative and the low-power release through placement, and
# release 1.5's sources. Each lane's steps run in
# order. The floorplan checks of the later layouts read the frozen placement
# of the third lane, which is its first step, done minutes before theirs.
CI_LANES             = 4:model-test,cases-check,ci-function \
                       1:eco-src,eco-model,ci-eco-function,eco-bench-frozen,eco-reset-src,ci-reset-eco-function,eco-reset-bench-release \
                       2:place,check-flow,check-flow-bad,check-floorplan,check-floorplan-bad,equiv,ci-early \
                       2:record-path-model,record-path-bench-release,grade-design,ci-grade-function,grade-place,grade-equiv-placed,grade-early,check-floorplan-grade-placed \
                       2:compact-design,ci-compact-function,compact-place,compact-check-flow,compact-equiv-placed,compact-early,check-floorplan-compact-placed \
                       2:lp-design,ci-lp-function,lp-enable-check,lp-enable-check-bad,lp-place,lp-check-flow,lp-equiv-placed,lp-early,check-floorplan-lp-placed \
                       2:lp-eco-design,ci-lp-eco-function,lp-eco-bench-release

.PHONY: ci ci-function ci-eco-function ci-reset-eco-function ci-grade-function ci-compact-function ci-lp-function \
        ci-early ci-lp-eco-function

# The patched copies are made once before the lanes start. Every lane then
# takes them as they are (make -o), since two makes that hash a copy's inputs
# at once trip over each other's scratch file.
CI_COPIES            = build/eco/inputs.sha256 build/eco-reset/inputs.sha256 build/record-path/inputs.sha256 \
                       build/lp/inputs.sha256 build/lp-eco/inputs.sha256

ci:
	$(MAKE) --no-print-directory eco-src eco-reset-src record-path-src lp-src lp-eco-src
	LANES_MAKE_ARGS="$(addprefix -o ,$(CI_COPIES))" scripts/ci_steps.sh $(CI_LANES)

# ---------------------------------------------------------------- sign-off, sources only
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j $(NUM_THREADS) --out build/signoff-ci

# ---------------------------------------------------------------- sign-off of the ECO copies, sources only
ci-eco-function: eco-src
	signoff run $(ECO_CONFIG) --only $(CI_ECO_FUNCTION) -j $(NUM_THREADS) --out build/signoff-ci-eco

ci-reset-eco-function: eco-reset-src
	signoff run $(RESET_ECO_CONFIG) --only $(CI_ECO_FUNCTION) -j $(NUM_THREADS) --out build/signoff-ci-reset-eco

# ---------------------------------------------------------------- sign-off of the 1.0 GHz grade, lock and design
CI_GRADE_FUNCTION    = lock,design

ci-grade-function: grade-design
	signoff run $(GRADE_CONFIG) --only $(CI_GRADE_FUNCTION) -j $(NUM_THREADS) --out build/signoff-ci-grade

# ---------------------------------------------------------------- sign-off of the compact derivative, lock and design
ci-compact-function: compact-design
	signoff run $(COMPACT_CONFIG) --only $(CI_GRADE_FUNCTION) -j $(NUM_THREADS) --out build/signoff-ci-compact

# ---------------------------------------------------------------- sign-off, placed constraints and taps
ci-early: $(FLOW_RESULTS)/3_3_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(NUM_THREADS) --out build/signoff-early

# ---------------------------------------------------------------- sign-off of the low-power release, sources only
# The release's bench is the locked one on its copy, so it runs here with its
# configuration, as the ECO copies' benches do.
ci-lp-function: lp-design
	signoff run $(LP_CONFIG) --only $(CI_ECO_FUNCTION) -j $(NUM_THREADS) --out build/signoff-ci-lp

# ---------------------------------------------------------------- sign-off of release 1.5, sources only
# The release's bench, with its directed run, and the mutants of its RTL.
CI_LP_ECO_FUNCTION   = lock,design,bench,mutants

ci-lp-eco-function: lp-eco-design
	signoff run $(LOST_CONFIG) --only $(CI_LP_ECO_FUNCTION) -j $(NUM_THREADS) --out build/signoff-ci-lp-eco
