# Slice routing settings

# Repair antennas after global routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Route the nets beside leftover faults again
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/route_repair.tcl
export ROUTE_REPAIR_ROUNDS = 4

# Buffer with a fifth of the slew and load limits in hand at global routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route.tcl

# Repair the routed timing on extracted wires, with some setup in hand for sign-off
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 4

# Size up or buffer the drivers of nets over a slew limit after the routed repair,
# keeping a tenth of the limit in hand, in up to four rounds of routing
export ROUTED_SLEW_MARGIN = 10
export ROUTED_SLEW_ROUNDS = 4
# Patterns of the don't-use list that this sizing may pass: the scan flops, which are
# kept from synthesis only because the flow swaps them in after the floorplan
export ROUTED_SLEW_SIZES = SDF*_ASAP7_75t_*
# The buffer that drives a net's loads where no size of its driver meets the limit
export ROUTED_SLEW_BUFFER = BUFx12f_ASAP7_75t_L
