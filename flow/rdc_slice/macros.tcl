# Slice macro placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set ::grid_x0 $core_x0
set ::grid_x1 $core_x1

# Find the memories by master, and tell the parking table from the queue state by name
set banks {}
set queue_state {}
set parking {}
set reorder_buffer {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    fakeram_256x128 { lappend banks $inst }
    fakeram7_64x256 { lappend reorder_buffer $inst }
    fakeregfile_128x64 {
      if {[string match -nocase *park* [$inst getName]]} {
        lappend parking $inst
      } else {
        lappend queue_state $inst
      }
    }
  }
}
if {[llength $banks] != 4 || [llength $queue_state] != 4 || [llength $parking] != 1 ||
    [llength $reorder_buffer] != 1} {
  error "slice macros: expected 4 banks, 4 queue-state, 1 parking and 1 reorder buffer, found\
    [llength $banks], [llength $queue_state], [llength $parking] and [llength $reorder_buffer]"
}
proc by_name {a b} { expr {[lsort -dictionary [list [$a getName] [$b getName]]] eq [list [$a getName] [$b getName]] ? -1 : 1} }
set banks [lsort -command by_name $banks]
set queue_state [lsort -command by_name $queue_state]

proc width_of {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] / double([[$master getLib] getDbUnitsPerMicron])}
}
proc height_of {inst} {
  set master [$inst getMaster]
  expr {[$master getHeight] / double([[$master getLib] getDbUnitsPerMicron])}
}
set bank_width [width_of [lindex $banks 0]]
set bank_height [height_of [lindex $banks 0]]
set regfile_width [width_of [lindex $queue_state 0]]
set regfile_height [height_of [lindex $queue_state 0]]
set buffer_width [width_of $reorder_buffer]
set buffer_height [height_of $reorder_buffer]

# Place each macro on a common grid and report where it went
# The grid of 0.432 um is a whole number of sites and of M3 and M5 pitches, so that
# every macro of one orientation meets the tracks alike. Off it, a register file's pins
# were met by hundreds of spacing faults that the same macro in the corner didn't get.
proc place {inst x y orientation} {
  set grid 0.432
  set x [expr {$::grid_x0 + ceil(($x - $::grid_x0) / $grid - 1e-6) * $grid}]
  if {$x + [width_of $inst] > $::grid_x1} {
    set x [expr {$x - $grid}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macro %-40s %-6s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Size the logic columns
# The outer columns hold only the interface registers of banks 0 and 3. Every other
# cell belongs in the central column, which takes the rest of the width.
set outer_column 12.0
set pair_width [expr {2 * $bank_width}]
set west_pair_x [expr {$core_x0 + $outer_column}]
set east_pair_x [expr {$core_x1 - $outer_column - $pair_width}]
set central_x0 [expr {$west_pair_x + $pair_width}]
set central_x1 $east_pair_x
if {$central_x1 - $central_x0 < $buffer_width + 2 * $outer_column} {
  error [format "slice macros: central column of %.1f um is too narrow" [expr {$central_x1 - $central_x0}]]
}

# Stand the banks under the north edge, back to back in two pairs
# The outer banks' wires reach the centre round the pairs' south ends, so the whole
# band below the pairs is left free of macros. The 3 um above them keeps the north
# edge open for pins.
set bank_y [expr {$core_y1 - $bank_height - 3.0}]
# Lift the register files 2.16 um off the south edge
# The channel under them carries the south pins' wires past their ends.
set row_y [expr {$core_y0 + 2.16}]
if {$bank_y - $row_y < $regfile_height + 10.0} {
  error [format "slice macros: band below the banks is %.1f um, less than the register files and 10 um" \
    [expr {$bank_y - $row_y}]]
}
place [lindex $banks 0] $west_pair_x $bank_y R0
place [lindex $banks 1] [expr {$west_pair_x + $bank_width}] $bank_y MY
place [lindex $banks 2] $east_pair_x $bank_y R0
place [lindex $banks 3] [expr {$east_pair_x + $bank_width}] $bank_y MY

# Put the outer queue-state macros in the south corners, facing the centre
place [lindex $queue_state 0] $core_x0 $row_y MY
place [lindex $queue_state 3] [expr {$core_x1 - $regfile_width}] $row_y R0

# Put the inner queue-state macros under the inner banks, facing the centre
# Their pins then open onto the whole south of the central column, which they share
# with the parking table alone.
place [lindex $queue_state 1] [expr {$central_x0 - 1.0 - $regfile_width}] $row_y MY
place [lindex $queue_state 2] [expr {$central_x1 + 1.0}] $row_y R0

# Put the parking table in the middle of the south edge
place $parking [expr {$center_x - $regfile_width / 2.0}] $row_y R0

# Put the reorder buffer at the north edge in the central column
# Its pins face west, where the completion data enters. Like the banks it stands 3 um
# below the edge, since the read requests' wires cross over it from the logic west of
# it to their pins east of it. Flush with the edge, the strip above it overflowed.
set buffer_x [expr {$center_x - $buffer_width / 2.0}]
set buffer_y [expr {$core_y1 - $buffer_height - 3.0}]
place $reorder_buffer $buffer_x $buffer_y R0

# Keep M5 off the register files' pin edges
# Their abstract leaves M4 open for 0.1 um inside the pin edge, where the supply rails
# start 24 nm past the pins. The router reached some pins there with a via from an M5
# wire run along the edge, and its M4 landing touched the rail. The banks' abstract
# closes that strip, and their pins route clean from outside.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [concat $queue_state $parking] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - int(0.1 * $units)}]
    set x1 [expr {[$box xMax] + int(0.05 * $units)}]
  } else {
    set x0 [expr {[$box xMin] - int(0.05 * $units)}]
    set x1 [expr {[$box xMin] + int(0.1 * $units)}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# Thin out the cells in front of each macro's pins
# The strip keeps tracks free for the pins' wires and room for the hold buffers
# that the memories' inputs need. The reorder buffer's strip is wider, since its
# read and write data take every M4 track along a quarter of its edge each.
foreach inst [concat $banks $queue_state $parking $reorder_buffer] {
  set depth [expr {$inst eq $reorder_buffer ? 10.0 : 6.0}]
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($units)}]
  set high [expr {[$box yMax] / double($units)}]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[$box xMax] / double($units)}]
    set region [list $edge $low [expr {$edge + $depth}] $high]
  } else {
    set edge [expr {[$box xMin] / double($units)}]
    set region [list [expr {$edge - $depth}] $low $edge $high]
  }
  create_blockage -region $region -max_density 50
}
