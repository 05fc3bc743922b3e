# Equivalence of the last netlists with the RTL

EQUIVALENCE_DIR = $(CHECKS_DIR)/eqcheck
EQUIVALENCE_THREADS := 4
EQUIVALENCE_WALL_S := 1200

# Prove level $(1) from sources $(2) at clocks $(3) in folder $(4), with more words $(5); leaves the exit status in
# $$status
define equivalence_run
	start=$$(date +%s); \
	tools/equivalence.sh --level $(1) --work $(EQUIVALENCE_DIR)/$(4) --netlists $(NETLIST_DIR)/$(1) \
	  --sources "$(2)" --libraries "$(KIT_LIBRARIES)" --clocks "$(3)" --threads $(EQUIVALENCE_THREADS) \
	  --wall $(EQUIVALENCE_WALL_S) --python $(PYTHON) $(5); \
	status=$$?; \
	echo "equivalence of $(1): $$(( $$(date +%s) - start )) s"
endef

# Judge the run of level $(1): only exit 0 passes
define equivalence_verdict
	case $$status in \
	  0) echo "equivalence of $(1): PASS" ;; \
	  1) echo "equivalence of $(1): not equivalent: FAIL"; exit 1 ;; \
	  2) echo "equivalence of $(1): no answer: FAIL"; exit 1 ;; \
	  124) echo "equivalence of $(1): timed out: FAIL"; exit 1 ;; \
	  *) echo "equivalence of $(1): could not run (exit $$status): FAIL"; exit 1 ;; \
	esac
endef

.PHONY: equivalence-slice equivalence-top equivalence-slice-broken
equivalence-slice: last-netlist-slice
	@$(call equivalence_run,rdc_slice,$(SLICE_SOURCES),clk,rdc_slice,); \
	$(call equivalence_verdict,rdc_slice)

# With two clocks the job turns control_rule off, so glitches and crossings at the top are left to the bench and to
# sign-off's crossing check. The slice is a black box, compared at its pins.
equivalence-top: last-netlist-top
	@$(call equivalence_run,rdc_top,$(TOP_SOURCES),clk apb_pclk,rdc_top,--blackbox rdc_slice); \
	$(call equivalence_verdict,rdc_top)

# Show that the proof fails on a copy of the slice's last netlist with init_done inverted
# The copy is made from a netlist that has just been proved, so that the inversion is the only difference.
equivalence-slice-broken: equivalence-slice
	@echo "equivalence of a copy of the slice with init_done inverted; the proof must end as not equivalent"
	@{ $(call equivalence_run,rdc_slice,$(SLICE_SOURCES),clk,rdc_slice_broken,--invert init_done); exit $$status; } \
	  | tee $(EQUIVALENCE_DIR)/rdc_slice_broken.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q 'Found difference for PO: init_done' $(EQUIVALENCE_DIR)/rdc_slice_broken.log; then \
	  echo "equivalence-slice-broken: the proof found the inverted init_done: PASS"; \
	else \
	  echo "equivalence-slice-broken: the proof did not end as not equivalent on init_done: FAIL"; \
	  exit 1; \
	fi
