# Top clock tree settings

# Clock tree and its repair
# The constraints are read again after the tree, so that the port budgets count from
# the built clock, and setup and hold are repaired then at both corners. The slices'
# clock pins are sinks of the tree like the top's registers.
export PRE_CTS_TCL = $(COMMON_FLOW)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/clock_finish.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 6

# Build the tree from the kit's strong SLVT buffers
export CTS_BUF_LIST = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
