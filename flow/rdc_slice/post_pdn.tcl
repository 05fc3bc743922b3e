# Slice grid trim and scan swap

# Cut the side strap pairs back to their macros
source $::env(SLICE_FLOW)/side_straps.tcl
puts "pdn: [trim_side_straps [side_strap_offsets]] side strap shapes, vias and pin boxes cut back"

# Swap the flops for scan flops
source $::env(COMMON_FLOW)/scan_swap.tcl
