# Top clock tree settings

# Clock trunk, tree and repair
# The trunk from the clock pin to the slices' clock pins and the taps of the top's
# registers is built by hand, the tree builder then builds trees on the taps alone,
# and the taps are padded to the slices' own tree latency. The constraints are read
# again after the tree, so that the port budgets count from the built clock, and
# setup and hold are repaired then at both corners.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock_balance.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 6

# Build the tree from the kit's strong SLVT buffers
export CTS_BUF_LIST = BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# Trunk cells and repeater spacing
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_SPACING = 190
export CLOCK_PAD_CELL = BUFx4f_ASAP7_75t_SL
export CLOCK_BALANCE_TOLERANCE = 8

# CLOCK_SINK_REACH is left unset: the taps are padded to the slices' latency, and
# clock completion moves no register off its leaf after that.

# Clock gates farther than this from the middle of their registers are moved there
export CLOCK_GATE_REACH = 20

# Load of the slice's clock pin
# A slice view written before the slice's tree counts its whole unbuffered clock net
# at the clock pin. The trunk is timed with the load of the tree's root buffer in its
# place, from the slice's clock tree run.
export CLOCK_SLICE_PIN_LOAD = 5.2
