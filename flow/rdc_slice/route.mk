# Slice routing settings

# Repair antennas after global routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Route the nets beside leftover faults again
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/route_repair.tcl
export ROUTE_REPAIR_ROUNDS = 4
