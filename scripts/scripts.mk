# Project checks

SIGNOFF ?= signoff
CHECK_DIR := $(BUILD)/check
LEVELS := rdc_slice rdc_top

# Steps of make check, in order; each is a make target
CHECK_STEPS := check-lock $(foreach level,$(LEVELS),check-bench-$(level)) synth-slice synth-top \
	place-slice final-slice views-slice check-layout-rdc_slice place-top final-top check-layout-rdc_top \
	check-floorplan-slice check-floorplan-top $(foreach level,$(LEVELS),check-early-$(level)) \
	flat-timing clock-levels equivalence-slice equivalence-top scan-shift-slice scan-shift-top reset-x reset-edges \
	$(foreach level,$(LEVELS),check-coverage-$(level))

# Steps of make check that run beside the others from the start, on three cores each
# The mutant checks need nothing that the other steps build and take about 12 and 26
# minutes, so they run alongside the layout.
CHECK_BESIDE := $(foreach level,$(LEVELS),check-mutants-$(level))
CHECK_BESIDE_CORES := 3

.PHONY: check early check-lock $(foreach level,$(LEVELS),check-bench-$(level) check-early-$(level))

# Run every step, report each, and fail if any failed
check:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
	for step in $(CHECK_BESIDE); do \
		echo "check: $$step started beside the other steps"; \
		rm -f $(CHECK_DIR)/$$step.status; \
		( start=$$(date +%s); \
		  $(MAKE) --no-print-directory $$step SIGNOFF_CORES=$(CHECK_BESIDE_CORES) > $(CHECK_DIR)/$$step.log 2>&1; \
		  echo "$$? $$(( $$(date +%s) - start ))" > $(CHECK_DIR)/$$step.status ) & \
	done; \
	for step in $(CHECK_STEPS); do \
		start=$$(date +%s); \
		echo "check: $$step"; \
		if $(MAKE) --no-print-directory $$step > $(CHECK_DIR)/$$step.log 2>&1 \
			&& ! grep -q 'Nothing to be done' $(CHECK_DIR)/$$step.log; then \
			passed=$$((passed + 1)); result=pass; \
		else \
			failed=$$((failed + 1)); result=FAIL; \
			tail -25 $(CHECK_DIR)/$$step.log | sed 's/^/    /'; \
		fi; \
		grep -h '^SIGNOFF \|^LOCK ' $(CHECK_DIR)/$$step.log | sed 's/^/    /'; \
		printf 'check: %-24s %s %5d s\n' $$step $$result $$(( $$(date +%s) - start )); \
	done; \
	echo "check: waiting for $(CHECK_BESIDE)"; \
	wait; \
	for step in $(CHECK_BESIDE); do \
		status=1; seconds=0; \
		if [ -f $(CHECK_DIR)/$$step.status ]; then read -r status seconds < $(CHECK_DIR)/$$step.status; fi; \
		if [ "$$status" = 0 ]; then \
			passed=$$((passed + 1)); result=pass; \
		else \
			failed=$$((failed + 1)); result=FAIL; \
			tail -25 $(CHECK_DIR)/$$step.log | sed 's/^/    /'; \
		fi; \
		grep -h '^SIGNOFF \|^LOCK ' $(CHECK_DIR)/$$step.log | sed 's/^/    /'; \
		printf 'check: %-24s %s %5d s\n' $$step $$result $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-lock:
	$(SIGNOFF) lock

# Steps of make signoff, in order: every level to GDS, the sign-off of each level, then the project's own checks
SIGNOFF_STEPS := final-slice views-slice final-top $(foreach level,$(LEVELS),signoff-$(level)) \
	flat-timing clock-levels scan-shift-slice scan-shift-top reset-x equivalence-slice equivalence-top \
	eco $(foreach level,$(LEVELS),signoff-$(level)_eco) check-banned flat-timing-eco clock-levels-eco
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level) signoff-$(level)_eco)

# Rebuild every level to GDS, sign each off, and run the project's checks, reporting each step
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); \
		echo "signoff: $$step"; \
		if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); result=pass; \
		else \
			failed=$$((failed + 1)); result=FAIL; \
			tail -25 $(SIGNOFF_DIR)/$$step.log | sed 's/^/    /'; \
		fi; \
		grep -h '^SIGNOFF ' $(SIGNOFF_DIR)/$$step.log | sed 's/^/    /'; \
		printf 'signoff: %-24s %s %5d s\n' $$step $$result $$(( $$(date +%s) - start )); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign off one level on its final layout, one whole run at a time
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	@test -s $(BUILD)/pnr/$*/final.gds || { echo "no final layout $(BUILD)/pnr/$*/final.gds"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	flock $(SIGNOFF_DIR)/run.lock $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$*

# Sign off one level after the kit-update ECO
$(foreach level,$(LEVELS),signoff-$(level)_eco): signoff-%_eco:
	@test -s $(BUILD)/pnr/$*/kit_update/final.gds || { echo "no ECO layout $(BUILD)/pnr/$*/kit_update/final.gds"; exit 1; }
	@mkdir -p $(SIGNOFF_DIR)
	flock $(SIGNOFF_DIR)/run.lock $(SIGNOFF) run signoff/$*_eco.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$*_eco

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
# fault, on negative slack or a slew over its limit, on an unconstrained endpoint and on
# a constraint that matches nothing, unless the pending list names the item.
LAYOUT_CHECKS := lock,macros,grid,routing,parasitics,slack,electrical,constrained,exceptions

.PHONY: $(foreach level,$(LEVELS),check-layout-$(level))
$(foreach level,$(LEVELS),check-layout-$(level)): check-layout-%:
	@test -s $(BUILD)/pnr/$*/final.def || { echo "no routed layout $(BUILD)/pnr/$*/final.def"; exit 1; }
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(LAYOUT_CHECKS) --out $(BUILD)/check/$@
