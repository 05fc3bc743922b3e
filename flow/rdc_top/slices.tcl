# Top slice placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# Find the slices by master, in the order of their index
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rdc_slice"} {
    if {![regexp {^slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "top slices: no slice index in [$inst getName]"
    }
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set count [llength $slices]
if {$count < 5 || $count > 8} {
  error "top slices: found $count slices, the array holds 5 to 8"
}
set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {[$master getWidth] / double($units)}]
set slice_height [expr {[$master getHeight] / double($units)}]

# Size the channels and the strips
# A channel of 11.88 um is a whole number of rows and sites under the 12 um limit,
# and holds the repeaters and the clock trunk. The south strip gets 60% of the
# height left over, since the response trees hold most of the top's registers.
set columns 4
set channel 11.88
set array_width [expr {$columns * $slice_width + ($columns - 1) * $channel}]
set strips [expr {$core_y1 - $core_y0 - 2 * $slice_height - $channel}]
if {$array_width > $core_x1 - $core_x0 + 0.01 || $strips < 20.0} {
  error [format "top slices: an array %.1f um wide leaves %.1f um for the strips" $array_width $strips]
}
set south_strip [expr {0.6 * $strips}]
set array_x [expr {$core_x0 + ($core_x1 - $core_x0 - $array_width) / 2.0}]
set south_row [expr {$core_y0 + $south_strip}]
set north_row [expr {$south_row + $slice_height + $channel}]

# Place slice 2k in the north row and 2k+1 in the south row of column k, all alike
# A column then holds one completion pair, whose broadcast register stands in the
# north strip above it. With fewer than eight slices the south slots of the east
# columns stay free for the top's logic.
set occupied {}
foreach pair $slices {
  lassign $pair index inst
  set column [expr {$index / 2}]
  set row [expr {$index % 2 == 0 ? "north" : "south"}]
  set x [expr {$array_x + $column * ($slice_width + $channel)}]
  set y [expr {$row eq "north" ? $north_row : $south_row}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  dict set occupied $column $row 1
  set box [$inst getBBox]
  puts [format "slice %-20s column %d %-5s (%.3f %.3f) (%.3f %.3f)" [$inst getName] $column $row \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
for {set column 0} {$column < $columns} {incr column} {
  if {![dict exists $occupied $column south]} {
    set x [expr {$array_x + $column * ($slice_width + $channel)}]
    puts [format "free slot column %d south (%.3f %.3f) (%.3f %.3f)" $column \
      $x $south_row [expr {$x + $slice_width}] [expr {$south_row + $slice_height}]]
  }
}

# Keep logic out of the channels, which hold only repeaters and the clock trunk
# A channel is a gap with a slice on both sides. A free slot is open to the strip's logic.
proc keep_out {x0 y0 x1 y1} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  $blockage setSoft
  puts [format "channel (%.3f %.3f) (%.3f %.3f)" $x0 $y0 $x1 $y1]
}
proc has_slice {column row} {
  dict exists $::occupied $column $row
}

# Block the gaps between neighbours in each row
foreach row {north south} {
  set y [expr {$row eq "north" ? $north_row : $south_row}]
  for {set column 1} {$column < $columns} {incr column} {
    if {[has_slice [expr {$column - 1}] $row] && [has_slice $column $row]} {
      set x [expr {$array_x + $column * ($slice_width + $channel)}]
      keep_out [expr {$x - $channel}] $y $x [expr {$y + $slice_height}]
    }
  }
}

# Block the gap between the rows under each full column, with the crossings between full columns
set gap_y0 [expr {$south_row + $slice_height}]
for {set column 0} {$column < $columns} {incr column} {
  if {![has_slice $column north] || ![has_slice $column south]} {
    continue
  }
  set x0 [expr {$array_x + $column * ($slice_width + $channel)}]
  set x1 [expr {$x0 + $slice_width}]
  if {$column + 1 < $columns && [has_slice [expr {$column + 1}] north] &&
      [has_slice [expr {$column + 1}] south]} {
    set x1 [expr {$x1 + $channel}]
  }
  keep_out $x0 $gap_y0 $x1 $north_row
}
