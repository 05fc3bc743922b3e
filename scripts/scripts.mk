# Project checks

SIGNOFF ?= signoff
CHECK_DIR := $(BUILD)/check
LEVELS := rdc_slice rdc_top

# Steps of make check, in chains that run side by side
# Sign-off's lock, design and bench checks run within the coverage runs, and make bench
# adds the bench runs that sign-off's list has no room for. Each level's
# early sign-off and routed layout checks wait for its placement and final layout, and
# the top's layout waits for the slice's views. The layout steps take eight threads,
# the mutant runs three cores each and the other sign-off runs four, but for the top's
# routed checks, which end the run alone.
CHECK_CHAINS := \
	"check-lock check-slvt-broken bench/BENCH_JOBS=4 check-coverage-rdc_slice check-coverage-rdc_top" \
	"check-mutants-rdc_slice/SIGNOFF_CORES=3" \
	"check-mutants-rdc_top/SIGNOFF_CORES=3" \
	"synth-slice place-slice check-floorplan-slice final-slice views-slice equivalence-slice" \
	"@place-slice check-early-rdc_slice @final-slice check-layout-rdc_slice" \
	"synth-top @views-slice place-top check-floorplan-top check-floorplan-cases final-top equivalence-top" \
	"@place-top check-early-rdc_top @final-top check-layout-rdc_top/SIGNOFF_CORES=12"
CHECK_ORDER := check-lock check-slvt-broken bench $(foreach level,$(LEVELS),check-coverage-$(level) check-mutants-$(level)) \
	synth-slice synth-top place-slice check-floorplan-slice check-early-rdc_slice final-slice views-slice \
	check-layout-rdc_slice equivalence-slice place-top check-floorplan-top check-floorplan-cases check-early-rdc_top final-top \
	check-layout-rdc_top equivalence-top

.PHONY: check early check-lock $(foreach level,$(LEVELS),check-bench-$(level) check-early-$(level))

# Run every chain, report each step, and fail if any failed
check: $(DONT_USE_LIST)
	@bash scripts/run_steps.sh check $(CHECK_DIR) "$(CHECK_ORDER)" -- $(CHECK_CHAINS)

check-lock:
	$(SIGNOFF) lock

# Steps of make signoff: every level to GDS, one whole sign-off run a level, and the project's own checks
# The own checks wait for the top's final layout and run beside the sign-off runs. The
# kit update's part follows once the original's has ended.
SIGNOFF_RUN_CORES ?= $(shell nproc)
SIGNOFF_CHAINS := \
	"final-slice views-slice final-top signoff-rdc_slice/SIGNOFF_CORES=$(SIGNOFF_RUN_CORES) \
	  signoff-rdc_top/SIGNOFF_CORES=$(SIGNOFF_RUN_CORES)" \
	"@final-top reset-x reset-edges" \
	"@final-top check-floorplan-slice check-floorplan-top slvt-share flat-timing clock-levels scan-shift-slice \
	  scan-shift-top equivalence-slice equivalence-top"
SIGNOFF_ORDER := final-slice views-slice final-top $(foreach level,$(LEVELS),signoff-$(level)) \
	check-floorplan-slice check-floorplan-top slvt-share flat-timing clock-levels scan-shift-slice scan-shift-top reset-x \
	reset-edges equivalence-slice equivalence-top
SIGNOFF_ECO_CHAINS := \
	"eco signoff-rdc_slice_eco/SIGNOFF_CORES=$(SIGNOFF_RUN_CORES) signoff-rdc_top_eco/SIGNOFF_CORES=$(SIGNOFF_RUN_CORES)" \
	"@eco check-banned slvt-share-eco flat-timing-eco clock-levels-eco scan-shift-eco equivalence-eco"
SIGNOFF_ECO_ORDER := eco $(foreach level,$(LEVELS),signoff-$(level)_eco) check-banned slvt-share-eco flat-timing-eco \
	clock-levels-eco scan-shift-eco equivalence-eco
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level) signoff-$(level)_eco)

# Rebuild every level to GDS, sign each off, and run the project's checks, reporting each step
.PHONY: signoff-original signoff-kit-update
signoff: signoff-original signoff-kit-update

signoff-original: $(DONT_USE_LIST)
	@bash scripts/run_steps.sh signoff $(SIGNOFF_DIR)/steps "$(SIGNOFF_ORDER)" -- $(SIGNOFF_CHAINS)

signoff-kit-update: signoff-original
	@bash scripts/run_steps.sh signoff $(SIGNOFF_DIR)/steps "$(SIGNOFF_ECO_ORDER)" -- $(SIGNOFF_ECO_CHAINS)

# Sign off one level on its final layout, one whole run at a time
# SIGNOFF_FLAGS passes more options, such as --record or --release, and SIGNOFF_ECO_FLAGS
# those of the runs after the ECO. A release run compares its figures with the record,
# so it can't write them: a configuration with no figures recorded takes --record first.
SIGNOFF_ECO_FLAGS ?= $(SIGNOFF_FLAGS)
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	@test -s $(BUILD)/pnr/$*/final.gds || { echo "no final layout $(BUILD)/pnr/$*/final.gds"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	flock $(SIGNOFF_DIR)/run.lock $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$*

# Sign off one level after the kit-update ECO
$(foreach level,$(LEVELS),signoff-$(level)_eco): signoff-%_eco:
	@test -s $(BUILD)/pnr/$*/kit_update/final.gds || { echo "no ECO layout $(BUILD)/pnr/$*/kit_update/final.gds"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	flock $(SIGNOFF_DIR)/run.lock $(SIGNOFF) run signoff/$*_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ECO_FLAGS) --out $(SIGNOFF_DIR)/$*_eco

# Sign-off's sources, design and bench on each level
$(foreach level,$(LEVELS),check-bench-$(level)): check-bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench

# Constraints and taps of each level on its placed layout
$(foreach level,$(LEVELS),check-early-$(level)): check-early-%:
	@test -s $(BUILD)/pnr/$*/placed.def || { echo "no placed layout $(BUILD)/pnr/$*/placed.def"; exit 1; }
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/pnr/$*/placed.def

early: $(foreach level,$(LEVELS),check-early-$(level))

# Sign-off's layout and timing checks on each level's routed layout
# These fail on an illegal macro, an unconnected supply, an open, a short or a router
# fault, on negative slack or a slew over its limit, unless the pending list names the
# item. Unconstrained endpoints and constraints that match nothing are judged by the
# early run on the placed layout, which reads the same constraints and registers; on
# the routed top they took 36 of the step's 58 minutes.
LAYOUT_CHECKS := lock,macros,grid,routing,parasitics,slack,electrical

.PHONY: $(foreach level,$(LEVELS),check-layout-$(level))
$(foreach level,$(LEVELS),check-layout-$(level)): check-layout-%:
	@test -s $(BUILD)/pnr/$*/final.def || { echo "no routed layout $(BUILD)/pnr/$*/final.def"; exit 1; }
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_CHECKS) --out $(BUILD)/check/$@
