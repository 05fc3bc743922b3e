# Equivalence of the last netlists with the RTL

EQUIVALENCE ?= eqcheck
REFERENCE_WRITER = $(SYNTHESIS) ref
EQUIVALENCE_DIR = $(CHECKS_DIR)/eqcheck
EQUIVALENCE_THREADS := 4
EQUIVALENCE_WALL_S := 1200

# Compare at every clock, with scan held off and the libraries of synthesis
# With two clocks eqcheck needs control_rule off, so glitches and crossings at the top are left to the bench and to
# sign-off's crossing check.
SLICE_JOB_LINES := "clock: ['clk']"
TOP_JOB_LINES := "clock: ['clk', 'apb_pclk']" "control_rule: off"
COMMON_JOB_LINES = "mode: replace" "golden_x: free" "coarse_cells: true" "constants: {scan_en: 0}" \
  "threads: $(EQUIVALENCE_THREADS)" "budget_wall_s: $(EQUIVALENCE_WALL_S)" "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  "liberty_files: [$(subst $(equivalence_space),$(equivalence_comma) ,$(strip $(foreach library,$(KIT_LIBRARIES),'$(library)')))]"
equivalence_comma := ,
equivalence_empty :=
equivalence_space := $(equivalence_empty) $(equivalence_empty)

# Prove the last netlist of level $(1) equal to sources $(2), with reference options $(3), job lines $(4), in folder
# $(5) and with the netlist edits $(6); leaves the exit status in $$status
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real folder with
# its inputs in in/.
define equivalence_run
	start=$$(date +%s); \
	work=$$(realpath -m $(EQUIVALENCE_DIR)/$(5)); \
	netlist=$(CHECKS_DIR)/netlist/$(1)/last.v; \
	mkdir -p $$work/in; \
	echo "equivalence of $(1): netlist from $$(cat $(CHECKS_DIR)/netlist/$(1)/source.txt 2>/dev/null)"; \
	if [ -f $(SYNTHESIS_DIR)/$(1)/synth.v ]; then \
	  newer=$$(find $(2) -newer $(SYNTHESIS_DIR)/$(1)/synth.v | wc -l); \
	  if [ $$newer -gt 0 ]; then echo "equivalence of $(1): $$newer sources are newer than its synthesis"; fi; \
	fi; \
	digest=$$( { $(EQUIVALENCE) --version; $(SYNTHESIS) --version; \
	  printf '%s\n' $(3) $(4) $(COMMON_JOB_LINES) $(6); \
	  sha256sum $(2) $$netlist $(KIT_LIBRARIES) tools/eqcheck.mk scripts/netlist_ports.py | cut -c1-64; } \
	  | sha256sum | cut -c1-64 ); \
	if [ -n "$(6)" ] || [ "$$digest" != "$$(cat $$work/passed.sha256 2>/dev/null)" ]; then \
	  rm -f $$work/passed.sha256 $$work/report.json $$work/eqcheck.log; \
	  echo "equivalence of $(1): writing the reference, log in $$work/reference.log"; \
	  $(REFERENCE_WRITER) --top $(1) $(3) $(foreach library,$(KIT_LIBRARIES),--lib $(library)) --remove-port scan_out \
	    --findings $$work/in/findings.txt --threads $(EQUIVALENCE_THREADS) -o $$work/in/ref.v $(2) \
	    > $$work/reference.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    awk '$$1 ~ /^(x|z|undriven|latch|async|init|full_case|parallel_case|stop)$$/ {print "equivalence of $(1): reference finding:", $$0}' \
	      $$work/in/findings.txt; \
	    $(PYTHON) scripts/netlist_ports.py --module $(1) --remove scan_out $(6) $$netlist $$work/in/net.v; \
	    status=$$?; \
	  else \
	    tail -20 $$work/reference.log; \
	  fi; \
	  if [ $$status -eq 0 ]; then \
	    printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	      "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" $(4) $(COMMON_JOB_LINES) > $$work/job.yaml; \
	    echo "equivalence of $(1): proving on $(EQUIVALENCE_THREADS) threads within $(EQUIVALENCE_WALL_S) s, log in $$work/eqcheck.log"; \
	    ( cd $$work && timeout $$(( $(EQUIVALENCE_WALL_S) + 300 )) $(EQUIVALENCE) --config job.yaml > run.log 2>&1 ); \
	    status=$$?; \
	    grep -h 'Verdict:\|Found difference\|diagnosis:' $$work/run.log | sed 's/^.*\] //; s/^/  /'; \
	  else \
	    status=5; \
	  fi; \
	  echo "equivalence of $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 0 ] && [ -z "$(6)" ]; then echo "$$digest" > $$work/passed.sha256; fi; \
	else \
	  echo "equivalence of $(1): inputs unchanged since the last pass"; \
	  grep -h 'Verdict:' $$work/run.log | sed 's/^.*\] //; s/^/  /'; \
	  status=0; \
	fi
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

.PHONY: eqcheck-slice eqcheck-top eqcheck-slice-broken equivalence-slice equivalence-top equivalence-slice-broken
eqcheck-slice: last-netlist-slice
	@$(call equivalence_run,rdc_slice,$(SLICE_SOURCES),,$(SLICE_JOB_LINES),rdc_slice,); \
	$(call equivalence_verdict,rdc_slice)

# The slice is a black box at the top, compared at its pins.
eqcheck-top: last-netlist-top
	@$(call equivalence_run,rdc_top,$(TOP_SOURCES),--blackbox rdc_slice,$(TOP_JOB_LINES),rdc_top,); \
	$(call equivalence_verdict,rdc_top)

# Show that the proof fails on a copy of the slice's netlist with init_done inverted
# The copy is made from a netlist that has just been proved, so that the inversion is the only difference.
eqcheck-slice-broken: eqcheck-slice
	@echo "equivalence of a copy of the slice with init_done inverted; the proof must end as not equivalent"
	@$(call equivalence_run,rdc_slice,$(SLICE_SOURCES),,$(SLICE_JOB_LINES),rdc_slice_broken,--invert init_done); \
	if [ $$status -eq 1 ] && grep -q 'Found difference for PO: init_done' $(EQUIVALENCE_DIR)/rdc_slice_broken/run.log; then \
	  echo "eqcheck-slice-broken: the proof found the inverted init_done: PASS"; \
	else \
	  echo "eqcheck-slice-broken: the proof ended with exit $$status and did not name init_done: FAIL"; \
	  exit 1; \
	fi

# Names of these targets without the tool's name
equivalence-slice: eqcheck-slice
equivalence-top: eqcheck-top
equivalence-slice-broken: eqcheck-slice-broken
