# Layout flow targets

-include tools/layout.mk

LAYOUT_ROOT = $(abspath $(BUILD))/pnr
PICTURE_DIR ?= $(CURDIR)/runs
DONT_USE_LIST = $(SYNTHESIS_DIR)/dont_use.txt

# Run a step of the stock flow with our settings
# The don't-use list goes on the command line, since the platform overwrites it.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(LAYOUT_ROOT)/$(1) \
  PROJECT_ROOT=$(CURDIR) BUILD_ROOT=$(abspath $(BUILD)) NUM_CORES=$(LAYOUT_THREADS) \
  YOSYS_EXE=$$(command -v yosys) $(LAYOUT_FLOW_VARIABLES) $(LAYOUT_FLOW_VARIABLES_$(1)) \
  DONT_USE_CELLS="$$(tr '\n' ' ' < $(DONT_USE_LIST))"
results_of = $(LAYOUT_ROOT)/$(1)/results/asap7/$(1)/base

# Run a stage only when the content of its inputs has changed
# $(1) is the stage's sum file, $(2) its inputs, $(3) its command. A stage's sum
# file is an input of the next stage, so a change reruns every stage after it.
define layout_stage
	@mkdir -p $(dir $(1))
	@sums=$$(sha256sum $(2)) || exit 1; \
	sum=$$(echo "$$sums" | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(notdir $(1)): inputs unchanged, kept"; \
	else \
	  rm -f $(1) && $(3) && echo "$$sum" > $(1); \
	fi
endef

# Place level $(1), one placement at a time, then report it, write its DEF and draw it
place_level = flock $(LAYOUT_ROOT)/placement.lock $(call layout_flow,$(1)) do-place && \
  $(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_report.tcl \
    RUN_LOG_NAME_STEM=3_6_placed_report && \
  cp $(call results_of,$(1))/placed.def $(LAYOUT_ROOT)/$(1)/placed.def && \
  QT_QPA_PLATFORM=offscreen $(call layout_flow,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
    RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=3_7_picture \
    PICTURE=$(PICTURE_DIR)/$(1)_placed.png

# Hold placed level $(1) to the floorplan and scan targets
check_level = $(call layout_flow,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan

COMMON_PLACE_INPUTS = flow/common/scan_stitch.tcl flow/common/release_blockages.tcl \
  flow/common/placed_report.tcl flow/common/picture.tcl
COMMON_CTS_INPUTS = flow/common/clock_prepare.tcl flow/common/clock_finish.tcl flow/common/clock_report.tcl \
  flow/common/scan_order.tcl flow/common/stage_report.tcl
COMMON_ROUTE_INPUTS = flow/common/stage_report.tcl flow/common/route_repair.tcl flow/common/route_eco.tcl flow/common/route_timing.tcl \
  flow/common/route_slew.tcl tools/repair_settings.tcl

# Rounds of the ECO that routes the nets beside the router's last faults again
ROUTE_ECO_ROUNDS = 8

# Report a stage's database $(2) of level $(1): timing at both corners, the clock and a DEF and picture
stage_report = $(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/stage_report.tcl \
    RUN_LOG_NAME_STEM=$(2)_report STAGE_DB=$(2).odb && \
  QT_QPA_PLATFORM=offscreen $(call layout_flow,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
    RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=$(2)_picture \
    PICTURE_DEF=$(call results_of,$(1))/$(2).def PICTURE=$(PICTURE_DIR)/$(1)_$(3).png

# Build, repair and report the clock tree of level $(1)
cts_level = flock $(LAYOUT_ROOT)/placement.lock $(call layout_flow,$(1)) do-cts && \
  $(call stage_report,$(1),4_cts,cts)

# Route level $(1) globally, with repair on its wires, and report it
grt_level = flock $(LAYOUT_ROOT)/placement.lock $(call layout_flow,$(1)) do-grt && \
  $(call stage_report,$(1),5_1_grt,grt)

# Route level $(1) in detail, repair its timing on extracted wires, size up or buffer the
# drivers of nets that still break a slew limit, and fill its rows
route_level = flock $(LAYOUT_ROOT)/placement.lock $(call layout_flow,$(1)) do-5_2_route && \
  $(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
    ROUTE_REPAIR_ROUNDS=$(ROUTE_ECO_ROUNDS) && \
  $(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/route_timing.tcl RUN_LOG_NAME_STEM=5_2_route_timing \
    ROUTE_REPAIR_ROUNDS=$(ROUTE_ECO_ROUNDS) && \
  $(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/route_slew.tcl RUN_LOG_NAME_STEM=5_2_route_slew \
    ROUTE_REPAIR_ROUNDS=$(ROUTE_ECO_ROUNDS) && \
  $(call layout_flow,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc && \
  $(call stage_report,$(1),5_route,routed)

# Fill level $(1)'s metal, write its final reports, DEF and GDS
# The kit's memories are abstracts without layout, so the merge lets their cells stay empty.
final_level = flock $(LAYOUT_ROOT)/placement.lock $(call layout_flow,$(1)) GDS_ALLOW_EMPTY='fake.*' do-finish do-gds && \
  $(call stage_report,$(1),6_final,final) && \
  cp $(call results_of,$(1))/6_final.def $(LAYOUT_ROOT)/$(1)/final.def && \
  cp $(call results_of,$(1))/6_final.gds $(LAYOUT_ROOT)/$(1)/final.gds

# Slice
SLICE_LAYOUT = $(LAYOUT_ROOT)/rdc_slice
SLICE_SETTINGS = flow/rdc_slice/config.mk tools/layout.mk $(DONT_USE_LIST)
SLICE_FLOORPLAN_INPUTS = $(BUILD)/syn/rdc_slice/synth.v sdc/rdc_slice.sdc $(SLICE_SETTINGS) \
  flow/rdc_slice/macros.tcl flow/rdc_slice/pins.tcl flow/rdc_slice/pdn.tcl flow/rdc_slice/side_straps.tcl \
  flow/rdc_slice/post_pdn.tcl flow/common/scan_swap.tcl
SLICE_PLACE_INPUTS = $(SLICE_LAYOUT)/floorplan.sum $(SLICE_SETTINGS) $(COMMON_PLACE_INPUTS)
# The slice's views come from its routed database once it has one, else from its placement
SLICE_VIEW_STAGE = $(if $(wildcard $(SLICE_LAYOUT)/final.sum),6_final,3_place)
SLICE_VIEWS_INPUTS = $(SLICE_LAYOUT)/place.sum $(wildcard $(SLICE_LAYOUT)/final.sum) flow/common/views.tcl

# Write the slice's views from stage $(1), one corner a session
slice_views = $(foreach corner,slow typical fast,$(call layout_flow,rdc_slice) run \
    RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) \
    VIEW_STAGE=$(1) && ) \
  cp $(addprefix $(call results_of,rdc_slice)/rdc_slice,.lef _slow.lib _typical.lib _fast.lib) $(SLICE_LAYOUT) && \
  if [ $(1) = 6_final ]; then \
    cp $(addprefix $(call results_of,rdc_slice)/rdc_slice,.v _slow.spef _typical.spef _fast.spef) $(SLICE_LAYOUT); \
  fi

.PHONY: floorplan-slice place-slice views-slice check-floorplan-slice
floorplan-slice: $(DONT_USE_LIST) synth-slice
	$(call layout_stage,$(SLICE_LAYOUT)/floorplan.sum,$(SLICE_FLOORPLAN_INPUTS),\
	  $(call layout_flow,rdc_slice) do-yosys do-1_synth do-floorplan)

place-slice: floorplan-slice
	$(call layout_stage,$(SLICE_LAYOUT)/place.sum,$(SLICE_PLACE_INPUTS),$(call place_level,rdc_slice))

views-slice: place-slice
	$(call layout_stage,$(SLICE_LAYOUT)/views.sum,$(SLICE_VIEWS_INPUTS),$(call slice_views,$(SLICE_VIEW_STAGE)))

# Build the slice's clock tree, repair it at both corners, and report it
SLICE_CTS_INPUTS = $(SLICE_LAYOUT)/place.sum $(SLICE_SETTINGS) flow/rdc_slice/cts.mk $(COMMON_CTS_INPUTS)
SLICE_ROUTE_INPUTS = $(SLICE_SETTINGS) flow/rdc_slice/cts.mk flow/rdc_slice/route.mk flow/rdc_slice/global_route.tcl $(COMMON_ROUTE_INPUTS)

.PHONY: cts-slice grt-slice route-slice final-slice
cts-slice: place-slice
	$(call layout_stage,$(SLICE_LAYOUT)/cts.sum,$(SLICE_CTS_INPUTS),$(call cts_level,rdc_slice))

# Route the slice globally, then in detail, then fill it and write its GDS
grt-slice: cts-slice
	$(call layout_stage,$(SLICE_LAYOUT)/grt.sum,$(SLICE_LAYOUT)/cts.sum $(SLICE_ROUTE_INPUTS),\
	  $(call grt_level,rdc_slice))

route-slice: grt-slice
	$(call layout_stage,$(SLICE_LAYOUT)/route.sum,$(SLICE_LAYOUT)/grt.sum $(SLICE_ROUTE_INPUTS),$(call route_level,rdc_slice))

final-slice: route-slice
	$(call layout_stage,$(SLICE_LAYOUT)/final.sum,$(SLICE_LAYOUT)/route.sum $(SLICE_ROUTE_INPUTS),$(call final_level,rdc_slice))

check-floorplan-slice: place-slice
	$(call check_level,rdc_slice)

# Top
TOP_LAYOUT = $(LAYOUT_ROOT)/rdc_top
TOP_SETTINGS = flow/rdc_top/config.mk tools/layout.mk $(DONT_USE_LIST)
TOP_FLOORPLAN_INPUTS = $(BUILD)/syn/rdc_top/synth.v sdc/rdc_top.sdc $(TOP_SETTINGS) \
  $(SLICE_LAYOUT)/views.sum flow/rdc_top/slices.tcl flow/rdc_top/pins.tcl flow/rdc_top/pdn.tcl \
  flow/common/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_LAYOUT)/floorplan.sum $(TOP_SETTINGS) $(COMMON_PLACE_INPUTS) \
  flow/rdc_top/clear_channels.tcl flow/rdc_top/global_place.tcl flow/rdc_top/broadcast.tcl

.PHONY: floorplan-top place-top check-floorplan-top
floorplan-top: views-slice synth-top
	$(call layout_stage,$(TOP_LAYOUT)/floorplan.sum,$(TOP_FLOORPLAN_INPUTS),\
	  $(call layout_flow,rdc_top) do-yosys do-1_synth do-floorplan)

place-top: floorplan-top
	$(call layout_stage,$(TOP_LAYOUT)/place.sum,$(TOP_PLACE_INPUTS),$(call place_level,rdc_top))

check-floorplan-top: place-top
	$(call check_level,rdc_top)

# Build the top's clock tree, route it and write its GDS
TOP_CTS_INPUTS = $(TOP_LAYOUT)/place.sum $(TOP_SETTINGS) flow/rdc_top/cts.mk $(wildcard flow/rdc_top/clock_*.tcl) \
  $(COMMON_CTS_INPUTS)
TOP_ROUTE_INPUTS = $(TOP_SETTINGS) flow/rdc_top/cts.mk flow/rdc_top/route.mk flow/rdc_top/final_layers.tcl \
  $(COMMON_ROUTE_INPUTS)

.PHONY: cts-top grt-top route-top final-top
cts-top: place-top
	$(call layout_stage,$(TOP_LAYOUT)/cts.sum,$(TOP_CTS_INPUTS),$(call cts_level,rdc_top))

grt-top: cts-top
	$(call layout_stage,$(TOP_LAYOUT)/grt.sum,$(TOP_LAYOUT)/cts.sum $(TOP_ROUTE_INPUTS),$(call grt_level,rdc_top))

route-top: grt-top
	$(call layout_stage,$(TOP_LAYOUT)/route.sum,$(TOP_LAYOUT)/grt.sum $(TOP_ROUTE_INPUTS),$(call route_level,rdc_top))

final-top: route-top
	$(call layout_stage,$(TOP_LAYOUT)/final.sum,$(TOP_LAYOUT)/route.sum $(TOP_ROUTE_INPUTS),$(call final_level,rdc_top))

.PHONY: check-floorplan
check-floorplan: check-floorplan-slice check-floorplan-top

# Show that the floorplan check fails on each bad copy of a placed layout
# Each case edits a copy of one level's placed DEF and names the checks that must fail.
FLOORPLAN_CASES_DIR = $(abspath $(BUILD))/checks/floorplan_cases

define floorplan_cases
	@for case in $(sort $(wildcard tests/cases/floorplan/$(2)_*.sed)); do \
	  name=$$(basename $$case .sed); \
	  echo "floorplan case $$name"; \
	  sed -f $$case $(LAYOUT_ROOT)/$(1)/placed.def > $(FLOORPLAN_CASES_DIR)/$$name.def || exit 1; \
	  if cmp -s $(LAYOUT_ROOT)/$(1)/placed.def $(FLOORPLAN_CASES_DIR)/$$name.def; then \
	    echo "$$name: the case left the layout unchanged: FAIL"; echo FAIL >> $(FLOORPLAN_CASES_DIR)/results; continue; \
	  fi; \
	  $(call check_level,$(1)) CHECK_DEF=$(FLOORPLAN_CASES_DIR)/$$name.def > $(FLOORPLAN_CASES_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  missing=0; \
	  while read -r expected; do \
	    grep -q "^$$expected" $(FLOORPLAN_CASES_DIR)/$$name.log || { echo "  missing: $$expected"; missing=1; }; \
	  done < <(sed -n 's/^# expect: //p' $$case); \
	  grep -h '^FAIL' $(FLOORPLAN_CASES_DIR)/$$name.log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] && [ $$missing -eq 0 ] && grep -q '^# expect: ' $$case; then \
	    echo "$$name: the check failed as expected: PASS"; echo PASS >> $(FLOORPLAN_CASES_DIR)/results; \
	  else \
	    echo "$$name: the check did not fail as expected (exit $$status): FAIL"; echo FAIL >> $(FLOORPLAN_CASES_DIR)/results; \
	  fi; \
	done
endef

.PHONY: check-floorplan-cases
check-floorplan-cases: place-slice place-top
	@rm -rf $(FLOORPLAN_CASES_DIR) && mkdir -p $(FLOORPLAN_CASES_DIR) && touch $(FLOORPLAN_CASES_DIR)/results
	$(call floorplan_cases,rdc_slice,slice)
	$(call floorplan_cases,rdc_top,top)
	@passed=$$(grep -c PASS $(FLOORPLAN_CASES_DIR)/results); failed=$$(grep -c FAIL $(FLOORPLAN_CASES_DIR)/results); \
	echo "floorplan cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Hand-off sets
# Each kit release gets its own folder. A set takes its constraints and timing reports
# from the level's whole sign-off run, so that run must have ended (report.json).
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_SIGNOFF_DIR = $(BUILD)/signoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_KIT_original = the installed ASAP7 kit
HANDOFF_KIT_kit_update = the kit update (8% more wire capacitance on M1 to M5, 5% on M6 and M7)

# Stop unless sign-off run $(1) has ended
handoff_ended = test -s $(HANDOFF_SIGNOFF_DIR)/$(1)/report.json || \
  { echo "handoff: the sign-off run $(HANDOFF_SIGNOFF_DIR)/$(1) has not ended, run make signoff-$(1)"; exit 1; }

# Copy the sign-off constraints and reports of run $(2) into folder $(1)
# A mode's SDC is the one the run wrote at SS, with scan_en set by case analysis.
handoff_signoff = mkdir -p $(1)/timing && \
  for mode in $(HANDOFF_MODES); do \
    timing=$(HANDOFF_SIGNOFF_DIR)/$(2)/timing/$$mode; \
    cp $$timing/SS/effective.sdc $(1)/$(firstword $(subst _eco,,$(2)))_$$mode.sdc && \
    cp $$timing/SS/setup.rpt $(1)/timing/$${mode}_SS_setup.rpt && \
    cp $$timing/FF/hold.rpt $(1)/timing/$${mode}_FF_hold.rpt || exit 1; \
  done

# Write the slice's part of release $(1) from its layout folder $(2) and sign-off run $(3)
# The part is written aside and moved in whole, so a failed copy leaves the last part as it was.
define handoff_slice
	@set -e; \
	$(call handoff_ended,$(3)); \
	part=$(HANDOFF_DIR)/$(1)/rdc_slice; \
	rm -rf $$part.new && mkdir -p $$part.new; \
	cp $(2)/final.gds $$part.new/rdc_slice.gds; \
	cp $(addprefix $(2)/rdc_slice,.lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $$part.new; \
	$(call handoff_signoff,$$part.new,$(3)); \
	rm -rf $$part && mv $$part.new $$part; \
	echo "handoff: slice of the $(1) release in $$part"
endef

# Write the top's part of release $(1) from its layout folder $(2), results $(3) and sign-off run $(4)
# The kit has one extraction model, so the flow writes one SPEF that serves every corner.
define handoff_top
	@set -e; \
	$(call handoff_ended,$(4)); \
	part=$(HANDOFF_DIR)/$(1)/rdc_top; \
	rm -rf $$part.new && mkdir -p $$part.new; \
	cp $(2)/final.gds $$part.new/rdc_top.gds; \
	cp $(3)/6_final.v $$part.new/rdc_top.v; \
	cp $(3)/6_final.spef $$part.new/rdc_top.spef; \
	$(call handoff_signoff,$$part.new,$(4)); \
	rm -rf $$part && mv $$part.new $$part; \
	echo "handoff: top of the $(1) release in $$part"
endef

# Write release $(1)'s README, with the verdicts of sign-off runs $(2), and its checksums
define handoff_notes
	@set -e; \
	folder=$(HANDOFF_DIR)/$(1); \
	{ sed -e 's|@RELEASE@|$(1)|' -e 's|@KIT@|$(HANDOFF_KIT_$(1))|' flow/handoff_readme.txt; \
	  for run in $(2); do \
	    verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	      $(HANDOFF_SIGNOFF_DIR)/$$run/report.json); \
	    echo "$$run: SIGNOFF $$verdict"; \
	  done; } > $$folder/README.txt; \
	cd $$folder && rm -f SHA256SUMS && find . -type f ! -name 'SHA256SUMS*' | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > SHA256SUMS.new; \
	mv SHA256SUMS.new SHA256SUMS; \
	echo "handoff: $(1) release in $$folder"
endef

.PHONY: handoff-slice handoff-top handoff
handoff-slice: final-slice views-slice
	@test -f $(SLICE_LAYOUT)/final.sum || { echo "handoff: the slice has no final layout"; exit 1; }
	$(call handoff_slice,original,$(SLICE_LAYOUT),rdc_slice)

handoff-top: final-top
	@test -f $(TOP_LAYOUT)/final.sum || { echo "handoff: the top has no final layout"; exit 1; }
	$(call handoff_top,original,$(TOP_LAYOUT),$(call results_of,rdc_top),rdc_top)

handoff: handoff-slice handoff-top
	$(call handoff_notes,original,rdc_slice rdc_top)

# Check that a hand-off set holds every file, none of them empty
# The checks read the set as it stands and build nothing.
HANDOFF_BROKEN_CASE = tests/cases/handoff_broken.txt
HANDOFF_BROKEN_DIR = $(abspath $(BUILD))/checks/handoff_broken

.PHONY: check-handoff check-handoff-broken
check-handoff:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/original

# Show that the check fails on exactly the files that the case takes away or empties
# The copy is hard-linked, so a file is emptied by replacing it, never by writing into it.
check-handoff-broken:
	@set -e; \
	rm -rf $(HANDOFF_BROKEN_DIR) && mkdir -p $(HANDOFF_BROKEN_DIR); \
	test -d $(HANDOFF_DIR)/original || { echo "check-handoff-broken: no set $(HANDOFF_DIR)/original: FAIL"; exit 1; }; \
	cp -al $(abspath $(HANDOFF_DIR))/original $(HANDOFF_BROKEN_DIR)/original; \
	: > $(HANDOFF_BROKEN_DIR)/expected; \
	while read -r action file; do \
	  case "$$action" in \
	    ""|\#*) continue ;; \
	  esac; \
	  test -f $(HANDOFF_BROKEN_DIR)/original/$$file || \
	    { echo "check-handoff-broken: the set has no $$file to $$action: FAIL"; exit 1; }; \
	  case "$$action" in \
	    remove) rm $(HANDOFF_BROKEN_DIR)/original/$$file; echo "FAIL $$file: missing" >> $(HANDOFF_BROKEN_DIR)/expected ;; \
	    empty) rm $(HANDOFF_BROKEN_DIR)/original/$$file; : > $(HANDOFF_BROKEN_DIR)/original/$$file; \
	      echo "FAIL $$file: empty" >> $(HANDOFF_BROKEN_DIR)/expected ;; \
	    *) echo "check-handoff-broken: can't read '$$action $$file' in $(HANDOFF_BROKEN_CASE): FAIL"; exit 1 ;; \
	  esac; \
	  echo "check-handoff-broken: $$action $$file"; \
	done < $(HANDOFF_BROKEN_CASE); \
	test -s $(HANDOFF_BROKEN_DIR)/expected || { echo "check-handoff-broken: the case changes nothing: FAIL"; exit 1; }; \
	status=0; \
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_BROKEN_DIR)/original > $(HANDOFF_BROKEN_DIR)/check.log 2>&1 || status=$$?; \
	sed 's/^/  /' $(HANDOFF_BROKEN_DIR)/check.log; \
	grep '^FAIL ' $(HANDOFF_BROKEN_DIR)/check.log | LC_ALL=C sort > $(HANDOFF_BROKEN_DIR)/failed || true; \
	LC_ALL=C sort -o $(HANDOFF_BROKEN_DIR)/expected $(HANDOFF_BROKEN_DIR)/expected; \
	if [ $$status -eq 1 ] && cmp -s $(HANDOFF_BROKEN_DIR)/expected $(HANDOFF_BROKEN_DIR)/failed; then \
	  echo "check-handoff-broken: the check failed on exactly the broken files: PASS"; \
	else \
	  echo "check-handoff-broken: the check did not fail as expected (exit $$status): FAIL"; \
	  diff $(HANDOFF_BROKEN_DIR)/expected $(HANDOFF_BROKEN_DIR)/failed | sed -n 's/^< /  not reported: /p; s/^> /  also reported: /p'; \
	  exit 1; \
	fi
