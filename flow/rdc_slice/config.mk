# Slice layout settings

export DESIGN_NAME = rdc_slice
export PLATFORM = asap7
export FLOW_VARIANT = base
export SLICE_FLOW = $(PROJECT_ROOT)/flow/rdc_slice
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_ROOT)/syn/rdc_slice/synth.v
export SDC_FILE = $(PROJECT_ROOT)/sdc/rdc_slice.sdc

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORIES = fakeram_256x128 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION ?= 62
export CORE_ASPECT_RATIO = 0.80
export CORE_MARGIN = 1.08
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW)/pins.tcl

# Power grid and scan swap
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export STRAP_PITCH = 10.8
export STRAP_OFFSET = 2.16
export POST_PDN_TCL = $(SLICE_FLOW)/post_pdn.tcl
export SCAN_ENABLE_PORT = scan_en

# Placement and scan stitching
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_DOMAINS = clk 4 0
export SCAN_SYNC_FIRST = *sync.first*
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# Scan inputs reach their chains through the hold repair's buffers, so they get none here
export SCAN_IN_BUFFERS = 0
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/release_blockages.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5


# Later stages
include $(SLICE_FLOW)/cts.mk
include $(SLICE_FLOW)/route.mk
