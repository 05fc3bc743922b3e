# Scan, reset and netlist checks

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_LAYOUT_ROOT = $(if $(LAYOUT_ROOT),$(LAYOUT_ROOT),$(abspath $(BUILD))/pnr)
CELL_MODELS_DIR := $(CHECKS_DIR)/cells
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MEMORY_MODELS := $(sort $(wildcard models/fakeram*.sv models/fakeregfile*.sv))
CLOCK_GATE_MODELS := $(sort $(wildcard models/ICG*.v))

# Read the tool fragments that no other file includes
-include $(filter-out $(MAKEFILE_LIST),$(wildcard tools/*.mk))

# Last netlist of each level
# Stages are listed in flow order, each as the stage's file, which the flow writes once the stage has finished, and
# its database. A stage counts only while each stage before it counts and is no newer, so that a database left from
# an older run is never taken.
# The ECO's flow variant has one stage, whose database is the final one.
NETLIST_VARIANT := base
NETLIST_DIR := $(CHECKS_DIR)/netlist
LAYOUT_STAGES_base := place.sum:3_place.odb cts.sum:4_cts.odb route.sum:5_route.odb final.sum:6_final.odb
LAYOUT_STAGES_kit_update := kit_update.sum:6_final.odb

# Write the netlist of level $(1) from its newest finished layout stage, with the netlist that the layout read, else
# take the synthesized one; in the ECO's variant, its final database or nothing
# The scan chains and the layout's input netlist are the original flow's, which the ECO keeps.
# The files are written aside and then moved in, so that a check running beside never reads half a netlist.
define last_netlist
	@mkdir -p $(NETLIST_DIR)/$(1)
	@set -e; \
	folder=$(NETLIST_DIR)/$(1); \
	layout=$(CHECK_LAYOUT_ROOT)/$(1); \
	results=$$layout/results/asap7/$(1)/$(NETLIST_VARIANT); \
	database=""; \
	previous=""; \
	for stage in $(LAYOUT_STAGES_$(NETLIST_VARIANT)); do \
	  finished=$$layout/$${stage%%:*}; \
	  if [ ! -f $$finished ] || [ ! -f $$results/$${stage#*:} ]; then break; fi; \
	  if [ -n "$$previous" ] && [ $$previous -nt $$finished ]; then break; fi; \
	  database=$$results/$${stage#*:}; \
	  previous=$$finished; \
	done; \
	scratch=$$(mktemp -d $$folder/write.XXXXXX); \
	trap 'rm -rf $$scratch' EXIT; \
	if [ -n "$$database" ]; then \
	  test -n "$(LAYOUT_SCRIPT)" || { echo "netlist of $(1): no layout tool is set"; exit 1; }; \
	  echo "netlist of $(1): writing it from $$database"; \
	  NETLIST_DATABASE=$$database NETLIST_OUTPUT=$$scratch/last.v $(LAYOUT_SCRIPT) scripts/write_netlist.tcl \
	    > $$folder/write.log 2>&1 || { tail -20 $$folder/write.log; echo "netlist of $(1): writing failed"; exit 1; }; \
	  grep -h '^netlist:' $$folder/write.log; \
	  inputs=$$layout/results/asap7/$(1)/base; \
	  if [ -f $$inputs/scan_chains.txt ]; then cp $$inputs/scan_chains.txt $$scratch/scan_chains.txt; fi; \
	  cp $$inputs/1_2_yosys.v $$scratch/layout_input.v; \
	elif [ $(NETLIST_VARIANT) != base ]; then \
	  echo "netlist of $(1): no finished database in the flow variant $(NETLIST_VARIANT)"; \
	  exit 1; \
	elif [ -s $(SYNTHESIS_DIR)/$(1)/synth.v ]; then \
	  echo "netlist of $(1): no finished layout stage, so the synthesized netlist is the last"; \
	  database=$(SYNTHESIS_DIR)/$(1)/synth.v; \
	  cp $$database $$scratch/last.v; \
	else \
	  echo "netlist of $(1): no layout database and no synthesized netlist"; \
	  exit 1; \
	fi; \
	test -s $$scratch/last.v; \
	echo "$$database" > $$scratch/source.txt; \
	rm -f $$folder/scan_chains.txt $$folder/layout_input.v; \
	mv -f $$scratch/* $$folder/
endef

.PHONY: last-netlist-slice last-netlist-top
last-netlist-slice last-netlist-top: LAYOUT_THREADS = $(CHECK_THREADS)

last-netlist-slice:
	$(call last_netlist,rdc_slice)

last-netlist-top:
	$(call last_netlist,rdc_top)

# Copy the kit's cell models for the Vt classes that synthesis reads
$(CELL_MODELS_DIR)/cells.f: scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELL_MODELS) --vt L --vt SL --out $(CELL_MODELS_DIR)

# Scan shift simulation
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan_shift
SCAN_SHIFT = $(PYTHON) scripts/scan_shift/scan_shift.py --simulator "$(SIMULATOR) $(SIMULATOR_FLAGS)" \
  --files-option=$(SIMULATOR_FILES) --top-option=$(SIMULATOR_TOP) --include-option=$(SIMULATOR_INCLUDE) \
  --models $(CELL_MODELS_DIR)/cells.f $(foreach model,$(MEMORY_MODELS),--models $(model))

# Shift through every chain of level $(1) as run $(2), with more words $(3)
define scan_shift
	@set -o pipefail; \
	start=$$(date +%s); \
	folder=$(NETLIST_DIR)/$(1); \
	echo "scan shift of $(1): netlist from $$(cat $$folder/source.txt)"; \
	if [ ! -s $$folder/scan_chains.txt ]; then \
	  echo "scan shift of $(1): the netlist has no stitched chains, since the level is not placed"; \
	  echo "scan shift: FAIL"; \
	  exit 1; \
	fi; \
	$(SCAN_SHIFT) --top $(1) --netlist $$folder/last.v --chains $$folder/scan_chains.txt $(3) \
	  --work $(SCAN_SHIFT_DIR)/$(2) 2>&1 | tee $(SCAN_SHIFT_DIR)/$(2).log; \
	status=$$?; \
	echo "scan shift of $(1): $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

.PHONY: scan-shift-slice scan-shift-top scan-shift-slice-broken
scan-shift-slice: last-netlist-slice $(CELL_MODELS_DIR)/cells.f
	@mkdir -p $(SCAN_SHIFT_DIR)
	$(call scan_shift,rdc_slice,rdc_slice,--clock clk)

# The top's first chains run four to a slice, through the slice's netlist.
scan-shift-top: last-netlist-top last-netlist-slice $(CELL_MODELS_DIR)/cells.f
	@mkdir -p $(SCAN_SHIFT_DIR)
	@test -s $(NETLIST_DIR)/rdc_slice/scan_chains.txt || { echo "scan shift of rdc_top: the slice has no chains"; \
	  echo "scan shift: FAIL"; exit 1; }
	$(call scan_shift,rdc_top,rdc_top,--clock clk --clock apb_pclk \
	  --netlist $(NETLIST_DIR)/rdc_slice/last.v \
	  --block-chains $(NETLIST_DIR)/rdc_slice/scan_chains.txt:rdc_slice:0)

# Show that the check fails on a copy of the slice with chain 2 cut in the middle
scan-shift-slice-broken: last-netlist-slice $(CELL_MODELS_DIR)/cells.f
	@mkdir -p $(SCAN_SHIFT_DIR)
	@echo "scan shift on a copy of the slice with chain 2 cut; the check must fail on chain 2 alone"
	@folder=$(NETLIST_DIR)/rdc_slice; \
	log=$(SCAN_SHIFT_DIR)/rdc_slice_cut.log; \
	$(SCAN_SHIFT) --top rdc_slice --netlist $$folder/last.v --chains $$folder/scan_chains.txt --clock clk --cut 2 \
	  --work $(SCAN_SHIFT_DIR)/rdc_slice_cut > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	failed=$$(grep -cE '^ +[0-9]+ .* FAIL' $$log); \
	if [ $$status -ne 0 ] && [ "$$failed" = 1 ] && grep -qE '^ +2 .* FAIL' $$log; then \
	  echo "scan-shift-slice-broken: the check failed on chain 2 and passed the others: PASS"; \
	else \
	  echo "scan-shift-slice-broken: the check did not single out chain 2: FAIL"; \
	  exit 1; \
	fi

# Four-state reset simulation
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X = $(PYTHON) scripts/reset_x/reset_x.py --simulator "$(SIMULATOR) $(SIMULATOR_FLAGS)" \
  --files-option=$(SIMULATOR_FILES) --top-option=$(SIMULATOR_TOP) --work $(RESET_X_DIR)
RESET_X_RTL = $(TOP_SOURCES) $(MEMORY_MODELS) $(CLOCK_GATE_MODELS)
RESET_X_NETLISTS = $(SYNTHESIS_DIR)/rdc_top/synth.v $(SYNTHESIS_DIR)/rdc_slice/synth.v

# Run the RTL and the synthesized netlists of the top and the slice
.PHONY: reset-x reset-x-broken
reset-x: $(CELL_MODELS_DIR)/cells.f
	@start=$$(date +%s); \
	failed=0; \
	$(RESET_X) --name rtl --files $(RESET_X_RTL) || failed=$$((failed + 1)); \
	$(RESET_X) --name netlist --files $(CELL_MODELS_DIR)/cells.f $(MEMORY_MODELS) $(RESET_X_NETLISTS) \
	  || failed=$$((failed + 1)); \
	echo "reset x: $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ]; then \
	  echo "reset-x: RTL and netlist: PASS"; \
	else \
	  echo "reset-x: $$failed of 2 runs failed: FAIL"; \
	  exit 1; \
	fi

# Show that the check fails on a copy of the RTL whose response arbiter of port 0 is never reset
reset-x-broken:
	@mkdir -p $(RESET_X_DIR)
	@echo "reset x on a copy of the top without the reset of the port 0 response arbiter; rsp0_valid must stay unknown"
	@$(RESET_X) --name broken --files $(RESET_X_RTL) --tie-reset 'rtl/top/rdc_top.sv:unit_reset_n[RESPONSE0]' \
	  > $(RESET_X_DIR)/broken.out 2>&1; \
	status=$$?; \
	cat $(RESET_X_DIR)/broken.out; \
	if [ $$status -ne 0 ] && grep -q 'RESET_X rsp0_valid unknown in [1-9]' $(RESET_X_DIR)/broken.out; then \
	  echo "reset-x-broken: the check failed on rsp0_valid: PASS"; \
	else \
	  echo "reset-x-broken: the check did not fail on rsp0_valid: FAIL"; \
	  exit 1; \
	fi

# Flat timing and clock levels across the hierarchy
# The top's netlist and parasitics are written from its database into the checks'
# own folder. Every slice instance gets the slice's netlist and parasitics, never its
# timing model.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_TOP_DATABASE ?= $(CHECK_LAYOUT_ROOT)/rdc_top/results/asap7/rdc_top/base/6_final.odb
FLAT_SLICE_DIR ?= $(CHECK_LAYOUT_ROOT)/rdc_slice
FLAT_TIMING_RUNS := slow:func slow:shift fast:func fast:shift
# Clock gates pass no edge in shift, where their test enable is held at 1, so the
# clock is measured in func.
CLOCK_LEVELS_RUNS := slow:func fast:func

# Run script $(1) in the router as run $(2), with the slice's settings for each corner's libraries
flat_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/rdc_slice/config.mk \
  WORK_HOME=$(FLAT_DIR)/flow PROJECT_ROOT=$(CURDIR) BUILD_ROOT=$(abspath $(BUILD)) NUM_CORES=$(CHECK_THREADS) \
  $(LAYOUT_FLOW_VARIABLES) run RUN_SCRIPT=$(CURDIR)/scripts/$(1) RUN_LOG_NAME_STEM=$(2)

# Run script $(1) at each corner and mode of $(2) as check $(3), and fail if any run failed, crashed or gave no verdict
define flat_runs
	@mkdir -p $(FLAT_DIR)
	@start=$$(date +%s); \
	failed=0; \
	for run in $(2); do \
	  corner=$${run%%:*}; \
	  mode=$${run#*:}; \
	  log=$(FLAT_DIR)/$(3)_$${corner}_$${mode}.log; \
	  echo "$(3): $$corner corner, $$mode mode, log in $$log"; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP_DIR=$(FLAT_DIR)/top FLAT_SLICE_DIR=$(FLAT_SLICE_DIR) \
	    FLAT_SDC=$(CURDIR)/sdc/rdc_top.sdc FLAT_REPORTS=$(FLAT_DIR)/reports \
	    $(call flat_run,$(1),$(3)_$${corner}_$${mode}) > $$log 2>&1; \
	  status=$$?; \
	  grep -h '^PASS \|^FAIL \|^  \|^flat design:\|^flat timing:\|^clock levels:' $$log; \
	  if [ $$status -eq 0 ] && grep -q 'every check passed' $$log; then \
	    continue; \
	  fi; \
	  failed=$$((failed + 1)); \
	  if ! grep -q '^FAIL ' $$log; then \
	    tail -15 $$log; \
	    echo "FAIL $(3)/$$corner/$$mode: the run stopped with status $$status and no verdict"; \
	  fi; \
	done; \
	echo "$(3): $$(( $$(date +%s) - start )) s, top from $$(cat $(FLAT_DIR)/top/source.txt)"; \
	if [ $$failed -eq 0 ]; then \
	  echo "$(3): PASS"; \
	else \
	  echo "$(3): $$failed of $(words $(2)) runs failed: FAIL"; \
	  exit 1; \
	fi
endef

.PHONY: flat-top flat-timing clock-levels

# Write the top's netlist and parasitics unless they were written from the same database since it last changed
flat-top:
	@mkdir -p $(FLAT_DIR)
	@set -e; \
	folder=$(FLAT_DIR)/top; \
	database=$(FLAT_TOP_DATABASE); \
	if [ ! -f $$database ]; then \
	  echo "FAIL inputs: no top database $$database"; \
	  exit 1; \
	fi; \
	if [ -s $$folder/rdc_top.spef ] && [ $$folder/rdc_top.spef -nt $$database ] \
	  && [ $$folder/rdc_top.spef -nt scripts/flat_top.tcl ] \
	  && [ "$$(cut -d, -f1 $$folder/source.txt)" = "$$database" ]; then \
	  echo "flat top: kept the netlist and parasitics of $$database"; \
	  exit 0; \
	fi; \
	rm -rf $$folder $$folder.new; \
	FLAT_TOP_DATABASE=$$database FLAT_TOP_OUTPUT=$$folder.new $(call flat_run,flat_top.tcl,flat_top) \
	  > $(FLAT_DIR)/flat_top.log 2>&1 || { tail -20 $(FLAT_DIR)/flat_top.log; echo "FAIL inputs: the top's views"; exit 1; }; \
	grep -h '^flat top:' $(FLAT_DIR)/flat_top.log; \
	mv $$folder.new $$folder

# Setup at the slow corner and hold at the fast one in both modes
flat-timing: flat-top
	$(call flat_runs,flat_timing.tcl,$(FLAT_TIMING_RUNS),flat-timing)

# Insertion and skew of core_clk from the clk port to every register and memory
clock-levels: flat-top
	$(call flat_runs,clock_levels.tcl,$(CLOCK_LEVELS_RUNS),clock-levels)

# Raised-capacitance trial
# The kit update's wire capacitance, timed flat on the routed layouts as they are, to
# show the setup and hold that the ECO must win back. The top is extracted afresh with
# the raised rules, and so is the slice, whose netlist stays the routed one.
RAISED_DIR := $(CHECKS_DIR)/raised
RAISED_SLICE_DATABASE ?= $(CHECK_LAYOUT_ROOT)/rdc_slice/results/asap7/rdc_slice/base/6_final.odb

.PHONY: raised-trial
raised-trial: kit-update-rc
	@mkdir -p $(RAISED_DIR)/slice
	@test -f $(FLAT_SLICE_DIR)/rdc_slice.v || { echo "FAIL inputs: no slice netlist in $(FLAT_SLICE_DIR)"; exit 1; }
	cp $(FLAT_SLICE_DIR)/rdc_slice.v $(RAISED_DIR)/slice/rdc_slice.v
	RAISED_DATABASE=$(RAISED_SLICE_DATABASE) RAISED_RULES=$(KIT_UPDATE_RULES) \
	  RAISED_SPEF=$(abspath $(RAISED_DIR))/slice/rdc_slice_slow.spef \
	  $(call flat_run,raised_extract.tcl,raised_extract) > $(RAISED_DIR)/raised_extract.log 2>&1 \
	  || { tail -20 $(RAISED_DIR)/raised_extract.log; echo "FAIL inputs: the slice's raised parasitics"; exit 1; }
	@grep -h '^raised extract:' $(RAISED_DIR)/raised_extract.log
	cp $(RAISED_DIR)/slice/rdc_slice_slow.spef $(RAISED_DIR)/slice/rdc_slice_fast.spef
	$(MAKE) --no-print-directory flat-timing clock-levels FLAT_DIR=$(abspath $(RAISED_DIR))/flat \
	  FLAT_SLICE_DIR=$(abspath $(RAISED_DIR))/slice RCX_RULES=$(KIT_UPDATE_RULES)

# Banned cells after the kit-update ECO, at both levels
.PHONY: check-banned
check-banned: kit-update-rc
	$(PYTHON) scripts/check_banned.py --banned $(KIT_UPDATE_BANNED) \
	  $(CHECK_LAYOUT_ROOT)/rdc_slice/kit_update/final.def $(CHECK_LAYOUT_ROOT)/rdc_top/kit_update/final.def

# SLVT share of each level's final layout, before and after the ECO
# The floorplan check counts the placed cells; these count the final ones, with the
# clock tree's SLVT buffers and every repair cell. Taps, fill, decaps, memories and
# slice blocks are left out.
SLVT_LIMIT := 28
SLVT_SHARE = $(PYTHON) scripts/check_banned.py --slvt-limit $(SLVT_LIMIT)

.PHONY: slvt-share slvt-share-eco check-slvt-broken
slvt-share:
	$(SLVT_SHARE) $(CHECK_LAYOUT_ROOT)/rdc_slice/final.def $(CHECK_LAYOUT_ROOT)/rdc_top/final.def

slvt-share-eco:
	$(SLVT_SHARE) $(CHECK_LAYOUT_ROOT)/rdc_slice/kit_update/final.def $(CHECK_LAYOUT_ROOT)/rdc_top/kit_update/final.def

# Show that the share check fails on a layout with three SLVT cells of four
check-slvt-broken:
	@if $(SLVT_SHARE) tests/cases/slvt_share_over.def; then \
	  echo "check-slvt-broken: the check passed a layout with 75% SLVT cells: FAIL"; exit 1; \
	else \
	  echo "check-slvt-broken: the check failed as it should: PASS"; \
	fi

# Scan shift and equivalence of both levels' netlists after the ECO
# The netlists are written from the ECO's final databases into folders of their own.
ECO_NETLIST_VARIABLES = NETLIST_VARIANT=kit_update NETLIST_DIR=$(CHECKS_DIR)/netlist_kit_update \
  SCAN_SHIFT_DIR=$(CHECKS_DIR)/scan_shift_kit_update EQUIVALENCE_DIR=$(CHECKS_DIR)/eqcheck_kit_update

.PHONY: scan-shift-eco equivalence-eco
scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift-slice scan-shift-top $(ECO_NETLIST_VARIABLES)

equivalence-eco:
	$(MAKE) --no-print-directory equivalence-slice equivalence-top $(ECO_NETLIST_VARIABLES)

# Flat timing and the clock across the levels after the ECO, at the raised capacitance
ECO_FLAT_VARIABLES = FLAT_DIR=$(abspath $(CHECKS_DIR))/flat_kit_update FLAT_SLICE_DIR=$(CHECK_LAYOUT_ROOT)/rdc_slice/kit_update \
  FLAT_TOP_DATABASE=$(CHECK_LAYOUT_ROOT)/rdc_top/results/asap7/rdc_top/kit_update/6_final.odb RCX_RULES=$(KIT_UPDATE_RULES)

.PHONY: flat-timing-eco clock-levels-eco
flat-timing-eco: kit-update-rc
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT_VARIABLES)

clock-levels-eco: kit-update-rc
	$(MAKE) --no-print-directory clock-levels $(ECO_FLAT_VARIABLES)
