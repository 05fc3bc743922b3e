# Hold repair cells

HOLD_CELLS_DIR := $(CHECKS_DIR)/hold_cells
HOLD_CELLS_DATABASE ?= $(CHECK_LAYOUT_ROOT)/rdc_slice/results/asap7/rdc_slice/base/6_final.odb
HOLD_CELLS_TOP_DATABASE ?= $(CHECK_LAYOUT_ROOT)/rdc_top/results/asap7/rdc_top/base/6_final.odb
HOLD_CELLS_SLICE_VIEWS ?= $(CHECK_LAYOUT_ROOT)/rdc_slice/results/asap7/rdc_slice/base
HOLD_CELLS_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries of corner $(1) with kit tag $(2): both Vt classes, the memories and the slice's view
# The script leaves out the view of the design that it reads.
hold_cells_libraries = $(foreach vt,LVT SLVT,$(sort $(wildcard $(HOLD_CELLS_KIT)/asap7sc7p5t_*_$(vt)_$(2)_nldm_2*.lib*))) \
  $(foreach memory,$(basename $(notdir $(MEMORY_MODELS))),$(HOLD_CELLS_KIT)/$(memory).lib) \
  $(HOLD_CELLS_SLICE_VIEWS)/rdc_slice_$(1).lib

# Report the hold cells of database $(1) by class into log $(2)
define hold_cells
	@mkdir -p $(HOLD_CELLS_DIR)
	@start=$$(date +%s); \
	test -n "$(LAYOUT_SCRIPT)" || { echo "FAIL hold cells: no layout tool is set"; exit 1; }; \
	echo "hold cells: $(1), log in $(2)"; \
	HOLD_CELLS_DATABASE=$(1) HOLD_CELLS_OUTPUT=$(abspath $(HOLD_CELLS_DIR)) \
	  HOLD_CELLS_SLOW_LIBS="$(call hold_cells_libraries,slow,SS)" \
	  HOLD_CELLS_FAST_LIBS="$(call hold_cells_libraries,fast,FF)" \
	  $(LAYOUT_SCRIPT) scripts/hold_cells.tcl > $(2) 2>&1; \
	status=$$?; \
	grep -h '^hold cells:\|^PASS \|^FAIL ' $(2); \
	echo "hold cells: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS hold cells' $(2); then \
	  grep -q '^FAIL ' $(2) || { tail -15 $(2); echo "FAIL hold cells: the run stopped with status $$status and no verdict"; }; \
	  exit 1; \
	fi
endef

.PHONY: hold-cells hold-cells-top hold-cells-broken
hold-cells hold-cells-top hold-cells-broken: LAYOUT_THREADS = $(CHECK_THREADS)

hold-cells:
	$(call hold_cells,$(HOLD_CELLS_DATABASE),$(HOLD_CELLS_DIR)/hold_cells.log)

hold-cells-top:
	$(call hold_cells,$(HOLD_CELLS_TOP_DATABASE),$(HOLD_CELLS_DIR)/hold_cells_top.log)

# Show that the check fails on a missing database and on the placed slice, which has no hold cell yet
hold-cells-broken:
	@mkdir -p $(HOLD_CELLS_DIR)
	@failed=0; \
	for database in $(HOLD_CELLS_DIR)/missing.odb $(dir $(HOLD_CELLS_DATABASE))3_place.odb; do \
	  log=$(HOLD_CELLS_DIR)/broken_$$(basename $$database .odb).log; \
	  echo "hold cells on $$database; the check must fail"; \
	  if $(MAKE) --no-print-directory hold-cells HOLD_CELLS_DATABASE=$$database > $$log 2>&1; then \
	    echo "hold-cells-broken: the check passed on $$database: FAIL"; \
	    failed=1; \
	  elif grep -h '^FAIL hold cells' $$log; then \
	    echo "hold-cells-broken: the check failed on $$database: PASS"; \
	  else \
	    echo "hold-cells-broken: the check stopped on $$database without a FAIL line: FAIL"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
