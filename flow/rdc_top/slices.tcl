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
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lsort -dictionary -index 0 $slices]
set count [llength $slices]
if {$count < 2} {
  error "top slices: found $count slices"
}
set columns [expr {($count + 1) / 2}]
set master [[lindex $slices 0 1] getMaster]
set slice_width [expr {[$master getWidth] / double($units)}]
set slice_height [expr {[$master getHeight] / double($units)}]

# Size the channels and the strips
# A channel of 11.88 um is a whole number of rows and sites under the 12 um limit,
# and holds the repeaters and the clock trunk. The south strip gets 60% of the
# height left over, since the response trees hold most of the top's registers.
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

# Place slices 0 to 3 in the south row and 4 to 7 in the north row, west to east, all alike
set index 0
foreach pair $slices {
  set inst [lindex $pair 1]
  set column [expr {$index % $columns}]
  set y [expr {$index < $columns ? $south_row : $north_row}]
  set x [expr {$array_x + $column * ($slice_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "slice %-20s (%.3f %.3f) (%.3f %.3f)" [$inst getName] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
  incr index
}

# Keep logic out of the channels, which hold only repeaters and the clock trunk
proc keep_out {x0 y0 x1 y1} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  $blockage setSoft
  puts [format "channel (%.3f %.3f) (%.3f %.3f)" $x0 $y0 $x1 $y1]
}
set array_top [expr {$north_row + $slice_height}]
for {set column 1} {$column < $columns} {incr column} {
  set x [expr {$array_x + $column * ($slice_width + $channel)}]
  keep_out [expr {$x - $channel}] $south_row $x $array_top
}
keep_out $array_x [expr {$south_row + $slice_height}] [expr {$array_x + $array_width}] $north_row
