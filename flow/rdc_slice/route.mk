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
