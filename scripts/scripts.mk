# Project checks

SIGNOFF ?= signoff
CHECK_DIR := $(BUILD)/check
LEVELS := rdc_slice rdc_top

# Steps of make check, in order; each is a make target
CHECK_STEPS := check-lock $(foreach level,$(LEVELS),check-bench-$(level)) synth-slice synth-top \
	place-slice views-slice place-top check-floorplan-slice check-floorplan-top \
	$(foreach level,$(LEVELS),check-early-$(level)) eqcheck-slice eqcheck-top scan-shift-slice scan-shift-top reset-x \
	$(foreach level,$(LEVELS),check-coverage-$(level))

.PHONY: check early check-lock $(foreach level,$(LEVELS),check-bench-$(level) check-early-$(level))

# Run every step, report each, and fail if any failed
check:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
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
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-lock:
	$(SIGNOFF) lock

# Steps of make signoff, in order: every level to GDS, the sign-off of each level, then the project's own checks
SIGNOFF_STEPS := final-slice views-slice final-top $(foreach level,$(LEVELS),signoff-$(level)) \
	scan-shift-slice scan-shift-top reset-x eqcheck-slice eqcheck-top
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))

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

# Sign-off's sources, design and bench on each level
$(foreach level,$(LEVELS),check-bench-$(level)): check-bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench

# Constraints and taps of each level on its placed layout
$(foreach level,$(LEVELS),check-early-$(level)): check-early-%:
	@test -s $(BUILD)/pnr/$*/placed.def || { echo "no placed layout $(BUILD)/pnr/$*/placed.def"; exit 1; }
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/pnr/$*/placed.def

early: $(foreach level,$(LEVELS),check-early-$(level))
