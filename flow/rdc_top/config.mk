# Top layout settings

export DESIGN_NAME = rdc_top
export PLATFORM = asap7
export FLOW_VARIANT = base
TOP_FLOW = $(PROJECT_ROOT)/flow/rdc_top
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_ROOT)/syn/rdc_top/synth.v
export SDC_FILE = $(PROJECT_ROOT)/sdc/rdc_top.sdc

# Libraries, with the slice's views and its routed layout
SLICE_VIEWS = $(BUILD_ROOT)/pnr/rdc_slice/results/asap7/rdc_slice/base
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rdc_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/rdc_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rdc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rdc_slice_fast.lib
export ADDITIONAL_GDS = $(BUILD_ROOT)/pnr/rdc_slice/final.gds

# Floorplan
# The die follows the slice's outline: four slices and three channels of 11.88 um
# wide, rounded up to whole sites, inside a margin of 2.16 um, and half as tall as it
# is wide.
SLICE_WIDTH := $(shell awk '/^  SIZE/ {print $$2; exit}' $(SLICE_VIEWS)/rdc_slice.lef)
CORE_WIDTH := $(shell awk 'BEGIN {sites = int((4 * $(SLICE_WIDTH) + 3 * 11.88) / 0.054) + 1; printf "%.3f", sites * 0.054}')
DIE_WIDTH := $(shell awk 'BEGIN {printf "%.3f", $(CORE_WIDTH) + 2 * 2.16}')
DIE_HEIGHT := $(shell awk 'BEGIN {printf "%.3f", $(DIE_WIDTH) / 2}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 2.16 2.16 $(shell awk 'BEGIN {printf "%.3f %.3f", $(DIE_WIDTH) - 2.16, $(DIE_HEIGHT) - 2.16}')
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/slices.tcl
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl

# Power grid and scan swap
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# Placement and scan stitching
# Each slice carries four chains, 0 to 4 * SLICES - 1, and the top's own registers take
# the eight core chains and the APB chain after them. The slice count is read from the netlist.
SLICES := $(shell grep -c '^ *rdc_slice ' $(SYNTH_NETLIST_FILES))
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/clear_channels.tcl
export SCAN_DOMAINS = clk 8 $(shell echo $$((4 * $(SLICES)))) apb_pclk 1 $(shell echo $$((4 * $(SLICES) + 8)))
export SCAN_SYNC_FIRST = *sync.first*
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# Scan inputs get a buffer beside the port, since a chain of the top's own began on a
# flop's scan input at the port
export SCAN_IN_BUFFERS = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7


# Later stages
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
