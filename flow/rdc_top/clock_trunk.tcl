# Top clock trunk

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Price the clock wires as M5, as the slice's tree and the stage reports do
set_wire_rc -clock -layer M5
set_cts_config -buf_list $::env(CTS_BUF_LIST)

# Find the clock that reaches the slices
set trunk_clock ""
set other_clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set blocks 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        incr blocks
      }
    }
    if {$blocks > 0} {
      set trunk_clock [get_full_name $clock]
      set root_net $net
    } else {
      lappend other_clock_nets $net
    }
  }
}
if {$trunk_clock eq ""} {
  error "clock trunk: no clock reaches a slice"
}

# Split its loads into slice clock pins and the top's own sinks
set slices {}
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend slices $iterm
  } else {
    lappend sinks $iterm
  }
}
puts "clock trunk: $trunk_clock reaches [llength $slices] slice clock pins and [llength $sinks] sinks of the top"

# Read the array from the slices' outlines
# Columns are told apart by their west edges, rows by their south edges.
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set columns {}
foreach iterm $slices {
  set box [[$iterm getInst] getBBox]
  dict lappend columns [$box xMin] $iterm
  set slice_height [microns [$box getDY]]
  set slice_width [microns [$box getDX]]
}
set column_edges [lsort -integer [dict keys $columns]]
set channel_width [expr {[microns [lindex $column_edges 1]] - [microns [lindex $column_edges 0]] - $slice_width}]
set row_edges [lsort -integer -unique [lmap iterm $slices {[[$iterm getInst] getBBox] yMin}]]
if {[llength $row_edges] != 2} {
  error "clock trunk: the slices stand in [llength $row_edges] rows, the trunk expects two"
}
set south_bottom [microns [lindex $row_edges 0]]
set south_top [expr {$south_bottom + $slice_height}]
set north_bottom [microns [lindex $row_edges 1]]
set north_top [expr {$north_bottom + $slice_height}]
set channel_y [expr {($south_top + $north_bottom) / 2.0}]
set ::south_row_edge [lindex $row_edges 0]
proc row_of {iterm} {
  expr {[[[$iterm getInst] getBBox] yMin] == $::south_row_edge ? "south" : "north"}
}
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# Place one clock buffer and wire its input
# Each buffer drives a net of its own name, which starts with clk so that the
# clock reports count the slices behind it.
proc trunk_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clk_$name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_instances $inst
  return $output
}

# Run a wire from (x0 y0) to (x1 y1) with a repeater at least every spacing microns
# Returns the net that arrives at the far end, driven by the last repeater.
proc trunk_run {name input x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_SPACING))))}]
  set net $input
  for {set step 1} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set net [trunk_buffer ${name}_$step $::env(CLOCK_TRUNK_CELL) \
      [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

set ::trunk_instances {}
set trunk_cell $::env(CLOCK_TRUNK_CELL)

# Take the root from the clock pin up the west side to the channel between the rows
set port_box [[lindex [$root_net getBTerms] 0] getBBox]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set west_x [expr {$core_x0 + 1.0}]
set net [trunk_buffer trunk_root $trunk_cell $west_x $port_y $root_net]
set net [trunk_run trunk_riser $net $west_x $port_y $west_x $channel_y]
set net [trunk_buffer trunk_corner $trunk_cell $west_x [expr {$channel_y - 1.0}] $net]

# Find the H-tree's nodes along the channel
# Leaves stand just east of each column's west edge, where its slices' clock pins
# lie, and each level's node halfway between the two below it. A leaf drives its
# column's clock pins alone.
set leaves [lmap edge $column_edges {expr {[microns $edge] + 1.0}}]
if {[llength $leaves] != 4} {
  error "clock trunk: [llength $leaves] columns, the H-tree expects four"
}
lassign $leaves leaf0 leaf1 leaf2 leaf3
set west_node [expr {($leaf0 + $leaf1) / 2.0}]
set east_node [expr {($leaf2 + $leaf3) / 2.0}]
set center [expr {($west_node + $east_node) / 2.0}]

# Run east along the channel to the center
set net [trunk_run trunk_spine $net $west_x $channel_y $center $channel_y]
set center_net [trunk_buffer trunk_center $trunk_cell $center $channel_y $net]

# Build the two levels of the H-tree
set west_net [trunk_run trunk_center_west $center_net $center $channel_y $west_node $channel_y]
set west_net [trunk_buffer trunk_west $trunk_cell $west_node $channel_y $west_net]
set east_net [trunk_run trunk_center_east $center_net $center $channel_y $east_node $channel_y]
set east_net [trunk_buffer trunk_east $trunk_cell $east_node $channel_y $east_net]
set feed_nets {}
set leaf_nets {}
foreach leaf $leaves index {0 1 2 3} {
  set node [expr {$index < 2 ? "west" : "east"}]
  set node_x [expr {$index < 2 ? $west_node : $east_node}]
  set net [trunk_run trunk_${node}_$index [set ${node}_net] $node_x $channel_y $leaf $channel_y]
  lappend feed_nets $net
  lappend leaf_nets [trunk_buffer trunk_column_$index $trunk_cell $leaf $channel_y $net]
}

# Hang the column's slices on its leaf
set ::slice_branches {}
foreach edge $column_edges leaf_net $leaf_nets index {0 1 2 3} {
  foreach iterm [dict get $columns $edge] {
    $iterm disconnect
    $iterm connect $leaf_net
    dict lappend ::slice_branches trunk_column_$index [[$iterm getInst] getName]
  }
}

# Move each clock gate into the middle of its registers, then legalize
# A gate stands where its enable logic drew it, up to 500 um from its registers,
# and the tree behind such a gate came 300 ps late, which every tap then waited for.
set moved 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set box [$load getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$gate getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $::env(CLOCK_GATE_REACH) * $units} {
    $gate setLocation $x $y
    incr moved
  }
}
puts "clock trunk: $moved clock gates moved to their registers"
detailed_placement

# Place the taps of the top's own registers
# Each column has a tap in the north strip, the south strip and the channel between
# the rows, and a free slot of the array has one. A tap's branch starts beside the
# column's leaf, on the net that feeds the leaf, so that the tap's tree ends near the
# slices' own registers, and its driver stands where the branch enters its region.
# The channel tap takes the few registers and the gates that stand between the strips,
# which a strip's tree reached only through 150 um of wire.
set taps {}
set slot_rows {}
foreach edge $column_edges leaf $leaves feed_net $feed_nets index {0 1 2 3} {
  set strips [list north [expr {($north_top + $core_y1) / 2.0}] south [expr {($core_y0 + $south_bottom) / 2.0}] \
    channel [expr {$channel_y + 3.0}]]
  if {[llength [dict get $columns $edge]] == 1} {
    set slot_row [expr {[row_of [lindex [dict get $columns $edge] 0]] eq "north" ? "south" : "north"}]
    dict set slot_rows $index $slot_row
    lappend strips slot [expr {$slot_row eq "south" ? ($south_bottom + $south_top) / 2.0 : ($north_bottom + $north_top) / 2.0}]
  }
  foreach {strip y} $strips {
    if {$strip eq "channel"} {
      set net [trunk_buffer tap_${strip}_$index $trunk_cell $leaf $y $feed_net]
    } else {
      set side [expr {$y > $channel_y ? 2.0 : -2.0}]
      set net [trunk_buffer tap_${strip}_${index}_branch $trunk_cell $leaf [expr {$channel_y + $side}] $feed_net]
      set net [trunk_run tap_${strip}_${index}_run $net $leaf $channel_y $leaf $y]
      set net [trunk_buffer tap_${strip}_$index $trunk_cell $leaf $y $net]
    }
    dict set taps $strip $index $net
  }
}

# Move each of the top's sinks to the tap of its column and region
# A column reaches west over the channel beside it, and a column with one slice has
# a free slot in its other row.
set column_starts [lmap edge $column_edges {expr {[microns $edge] - $channel_width}}]
set loads [dict create]
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set index 0
  foreach start $column_starts column {0 1 2 3} {
    if {$x >= $start} {
      set index $column
    }
  }
  if {$y >= $north_top} {
    set region north
  } elseif {$y <= $south_bottom} {
    set region south
  } elseif {[dict exists $slot_rows $index] &&
      (([dict get $slot_rows $index] eq "south" && $y < $south_top) ||
       ([dict get $slot_rows $index] eq "north" && $y > $north_bottom))} {
    set region slot
  } else {
    set region channel
  }
  set net [dict get $taps $region $index]
  $iterm disconnect
  $iterm connect $net
  dict incr loads [$net getName]
}
dict for {name count} $loads {
  puts "clock trunk: $name takes $count sinks"
}

# Remove the branches of taps that took no sinks
foreach region [dict keys $taps] {
  dict for {index net} [dict get $taps $region] {
    while {[llength [$net getITerms]] == 1} {
      set driver [lindex [$net getITerms] 0]
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      set ::trunk_instances [lsearch -all -inline -not -exact $::trunk_instances $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    }
  }
}
set taps [lmap name [dict keys $loads] {$block findNet $name}]
puts "clock trunk: [llength $::trunk_instances] buffers placed"

# Build the trees behind the clock gates first
# Built in one run with the taps, the gated trees were not counted into the taps'
# trees, and their registers came up to 230 ps after the others.
set tree_nets $taps
lappend tree_nets {*}$other_clock_nets
set gated {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      set output [[$iterm getInst] findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend gated [$output getNet]
      }
    }
  }
}
puts "clock trunk: trees on [llength $gated] gated clocks"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [lmap net $gated {$net getName}]

# Hand the taps and the other clocks to the stock tree step
# It builds trees on these nets alone and leaves the trunk as it stands.
set ::trunk_tap_nets [lmap net $taps {$net getName}]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lmap net $tree_nets {$net getName}]}"
puts "clock trunk: trees on [llength $taps] taps and [llength $other_clock_nets] other clocks"
