# Top routing settings

# Repair antennas after global routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Route the nets beside leftover faults again
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/route_repair.tcl
export ROUTE_REPAIR_ROUNDS = 4

# Give M8 and M9 the extraction rules' resistance before the final report
# The platform leaves them without one, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layers.tcl

# Repair the routed timing on extracted wires, with some setup in hand for sign-off
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 10
