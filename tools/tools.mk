# Tool names and their own options

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
SYNTHESIS ?= gatesyn
SYNTHESIS_DIR := $(BUILD)/syn
KIT_LIBRARIES := $(foreach vt,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
	$(foreach memory,fakeram_256x128 fakeregfile_128x64 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(memory).lib)

# Sources by level, packages first
SLICE_SOURCES = rtl/rdc_pkg.sv rtl/slice/rdc_slice_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
	$(sort $(filter-out %_pkg.sv,$(wildcard rtl/slice/*.sv)))
TOP_SOURCES = $(SLICE_SOURCES) $(sort $(wildcard rtl/top/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/top/*.sv)))

# The slice's Liberty at the top; empty keeps the slice a black box by its RTL ports
SLICE_LIBERTY ?=

# Cells kept out of synthesis
$(SYNTHESIS_DIR)/dont_use.txt: scripts/banned_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/banned_cells.py --build -o $@

# Run synthesis of level $(1) from sources $(2) and constraints $(3) with more words $(4), unless the inputs' content
# matches the last run's
define synthesize_level
	@mkdir -p $(SYNTHESIS_DIR)/$(1)
	@printf '%s\n' $(2) > $(SYNTHESIS_DIR)/$(1)/files.txt
	@set -o pipefail; \
	directory=$(SYNTHESIS_DIR)/$(1); \
	digest=$$( { $(SYNTHESIS) --version; echo "$(4)"; cat $$directory/files.txt; \
		sha256sum $(2) $(3) tools/synthesis.tcl $(SYNTHESIS_DIR)/dont_use.txt $(KIT_LIBRARIES) $(5) | cut -c1-64; } \
		| sha256sum | cut -c1-64 ); \
	if [ -s $$directory/synth.v ] && [ -s $$directory/cells.txt ] && [ "$$digest" = "$$(cat $$directory/inputs.sha256 2>/dev/null)" ]; then \
		echo "synthesis of $(1): inputs unchanged, keeping $$directory/synth.v"; \
	else \
		rm -f $$directory/inputs.sha256 $$directory/cells.txt; \
		echo "synthesis of $(1): running, log in $$directory/synthesis.log"; \
		$(SYNTHESIS) tools/synthesis.tcl top=$(1) out=$$directory sdc=$(3) dont_use=$(SYNTHESIS_DIR)/dont_use.txt \
			files=$$directory/files.txt threads=$(THREADS) $(4) > $$directory/synthesis.log 2>&1 \
			|| { tail -20 $$directory/synthesis.log; echo "synthesis of $(1): failed"; exit 1; }; \
		grep -h 'FLOW-040' $$directory/synthesis.log | sed 's/^Note: //' > $$directory/estimate_note.txt; \
		echo "$$digest" > $$directory/inputs.sha256; \
	fi; \
	grep -h 'FLOW-040' $$directory/estimate_note.txt; \
	cat $$directory/cells.txt
endef

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top

synth-slice: $(SYNTHESIS_DIR)/dont_use.txt
	$(call synthesize_level,rdc_slice,$(SLICE_SOURCES),sdc/rdc_slice.sdc,,)

synth-top: $(SYNTHESIS_DIR)/dont_use.txt
	$(call synthesize_level,rdc_top,$(TOP_SOURCES),sdc/rdc_top.sdc,blackbox=rdc_slice $(if $(SLICE_LIBERTY),box_lib=$(SLICE_LIBERTY)),$(SLICE_LIBERTY))

# Cells of each unit: each level synthesized again with its units kept as modules, once with their borders kept and
# once optimised across them as in the flat run, and once flat with constant and equal registers let go
UNIT_DIR := $(SYNTHESIS_DIR)/units
SLICE_UNITS := rdc_event_arbiter rdc_queue_state_table rdc_queue_update rdc_line_table rdc_parking_table \
	rdc_refill_request rdc_reorder_buffer rdc_descriptor_cache rdc_response_output rdc_credit_buffer rdc_credit_counter
TOP_UNITS := rdc_core_control rdc_request_steering rdc_doorbell_routing rdc_request_arbiter rdc_tag_pool \
	rdc_completion_distribution rdc_response_arbiter rdc_statistics rdc_apb_registers rdc_credit_buffer \
	rdc_credit_counter rdc_sync rdc_reset_sync
TOP_BOX_WORDS := blackbox=rdc_slice $(if $(SLICE_LIBERTY),box_lib=$(SLICE_LIBERTY))
unit_comma := ,
unit_empty :=
unit_space := $(unit_empty) $(unit_empty)
unit_list = $(subst $(unit_space),$(unit_comma),$(strip $(1)))

# Synthesize level $(1) as run $(2) with more words $(3)
define unit_synthesis
	@mkdir -p $(UNIT_DIR)/$(1)_$(2)
	@echo "unit cells of $(1), run $(2): running, log in $(UNIT_DIR)/$(1)_$(2)/synthesis.log"
	@$(SYNTHESIS) tools/unit_cells.tcl top=$(1) out=$(UNIT_DIR)/$(1)_$(2) sdc=sdc/$(1).sdc \
		dont_use=$(SYNTHESIS_DIR)/dont_use.txt files=$(SYNTHESIS_DIR)/$(1)/files.txt threads=$(THREADS) $(3) \
		> $(UNIT_DIR)/$(1)_$(2)/synthesis.log 2>&1 \
		|| { tail -20 $(UNIT_DIR)/$(1)_$(2)/synthesis.log; echo "unit cells of $(1), run $(2): failed"; exit 1; }
endef

.PHONY: unit-cells
unit-cells: synth-slice synth-top
	$(call unit_synthesis,rdc_slice,kept,borders=kept keep=$(call unit_list,$(SLICE_UNITS)))
	$(call unit_synthesis,rdc_slice,across,borders=across)
	$(call unit_synthesis,rdc_slice,settled,borders=none registers=settled)
	$(call unit_synthesis,rdc_top,kept,borders=kept keep=$(call unit_list,$(TOP_UNITS)) $(TOP_BOX_WORDS))
	$(call unit_synthesis,rdc_top,across,borders=across $(TOP_BOX_WORDS))
	$(call unit_synthesis,rdc_top,settled,borders=none registers=settled $(TOP_BOX_WORDS))
	$(PYTHON) scripts/unit_cells.py --flat $(SYNTHESIS_DIR) --units $(UNIT_DIR) --out $(UNIT_DIR)/units.txt

# Four-state simulator
SIMULATOR := poppy sim
SIMULATOR_FLAGS := --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)
SIMULATOR_FILES := -f
SIMULATOR_INCLUDE := +incdir+
SIMULATOR_TOP := --top
