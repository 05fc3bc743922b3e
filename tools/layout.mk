# Router settings

LAYOUT_THREADS ?= 8

# Run the flow's steps in the router
LAYOUT_EXE ?= $(shell command -v laypnr)
LAYOUT_FLOW_VARIABLES = OPENROAD_EXE=$(LAYOUT_EXE)

# Run one script of our own in the router
LAYOUT_SCRIPT = $(LAYOUT_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# Draw pictures in OpenROAD, since the router draws none
PICTURE_EXE ?= $(shell command -v openroad)

# Bound each level's clock skew, which the router's tree builder otherwise spends on
# timing, and keep the stock tree options that CTS_ARGS replaces
LAYOUT_CTS_OPTIONS = -sink_clustering_enable -repair_clock_nets
LAYOUT_FLOW_VARIABLES_rdc_slice = CTS_ARGS='$(LAYOUT_CTS_OPTIONS) -max_skew 40' \
  REPAIR_SETTINGS=$(CURDIR)/tools/repair_settings.tcl
LAYOUT_FLOW_VARIABLES_rdc_top = CTS_ARGS='$(LAYOUT_CTS_OPTIONS) -max_skew 55'
