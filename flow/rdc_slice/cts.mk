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

# Memory clock buffers, and the tree nets that they may hang on
# A net is tried when its driver is within the reach (um) and clocked between the two leads
# (ps) ahead of the registers' median, since the buffer and its wire take about 20 to 45 ps.
export MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export MEMORY_CLOCK_REACH = 90
export MEMORY_CLOCK_LEAD_MIN = 15
export MEMORY_CLOCK_LEAD_MAX = 90
export MEMORY_CLOCK_TRIES = 12

# Memories clocked with the first registers rather than the median
# The queue-state reads start the slice's longest paths, into the line table and the
# write-back register, while the paths into these macros have 90 ps or more in hand.
export MEMORY_CLOCK_EARLY = queue_state.*
