# Slice clock tree settings

# Clock tree and its repair
# The constraints are read again after the tree, so that the port budgets count from
# the built clock, and setup and hold are repaired then at both corners.
export PRE_CTS_TCL = $(COMMON_FLOW)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/clock_finish.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 6

# Registers farther than this from their leaf's buffer, in um, move to a nearer leaf
export CLOCK_SINK_REACH = 30

# Cells that the tree's hold repair may use beside buffers
# The platform bars every cell of sub-unit drive, the kit's delay cells among them.
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_L

# Build the tree from the kit's strong SLVT buffers
# The kit update bans no buffer, and SLVT saves about 40 ps of insertion.
export CTS_BUF_LIST = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
