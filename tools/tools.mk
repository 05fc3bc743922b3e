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

# Four-state simulator
SIMULATOR := poppy sim
SIMULATOR_FLAGS := --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)
SIMULATOR_FILES := -f
SIMULATOR_INCLUDE := +incdir+
SIMULATOR_TOP := --top
