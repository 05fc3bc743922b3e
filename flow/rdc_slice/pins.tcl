# Slice pin placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($units)}]
set die_y0 [expr {[$die yMin] / double($units)}]
set die_x1 [expr {[$die xMax] / double($units)}]
set die_y1 [expr {[$die yMax] / double($units)}]

# Find the edge stretches that macros close
# A macro on the core's north edge, or within 4 um of its south edge, leaves no room to route a pin
# above or below it.
set core [$block getCoreArea]
set closed {}
set buffer_x0 $die_x0
set buffer_x1 $die_x0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max($die_x0, [$box xMin] / double($units) - 2.0)}]
  set x1 [expr {min($die_x1, [$box xMax] / double($units) + 2.0)}]
  if {[$box yMin] - [$core yMin] < 4 * $units} {
    lappend closed bottom:[format %.2f $x0]-[format %.2f $x1]
  }
  if {[$core yMax] - [$box yMax] < 2 * $units} {
    lappend closed top:[format %.2f $x0]-[format %.2f $x1]
  }
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set buffer_x0 $x0
    set buffer_x1 $x1
  }
}
set exclusions {}
foreach stretch $closed {
  lappend exclusions -exclude $stretch
}

# Keep pins off the M5 supply straps
# The power grid comes later, so the pin placer can't see the straps. Each pair is a
# 0.216 um strap, a 0.096 um gap and another strap, at the grid script's pitch and
# offset from the core's edge.
set strap_x [expr {[$core xMin] / double($units) + $::env(STRAP_OFFSET)}]
while {$strap_x < $die_x1} {
  set low [format %.3f [expr {max($die_x0, $strap_x - 0.1)}]]
  set high [format %.3f [expr {min($die_x1, $strap_x + 0.628)}]]
  lappend exclusions -exclude top:$low-$high -exclude bottom:$low-$high
  set strap_x [expr {$strap_x + $::env(STRAP_PITCH)}]
}

# Put completions west of the reorder buffer, which faces west
set_io_pin_constraint -pin_names {cpl_*} -region top:[format %.2f $die_x0]-[format %.2f $buffer_x0]

# Put doorbells and read requests east of it
set_io_pin_constraint -pin_names {db_* fr_*} -region top:[format %.2f $buffer_x1]-[format %.2f $die_x1]

# Put lookups and responses on the south edge
set_io_pin_constraint -pin_names {req_* rsp0_* rsp1_*} -region bottom:*

# Bring the clock in at the middle of the west edge, beside the trunk's channel
set middle [expr {($die_y0 + $die_y1) / 2.0}]
set_io_pin_constraint -pin_names {clk} \
  -region left:[format %.2f [expr {$middle - 1.0}]]-[format %.2f [expr {$middle + 1.0}]]

# Spread the scan chains' ends over the west edge, one band a chain
set chains [llength [get_ports {scan_in[*]}]]
set band [expr {($die_y1 - $die_y0) / $chains}]
for {set i 0} {$i < $chains} {incr i} {
  set low [expr {$die_y0 + $i * $band + 2.0}]
  set high [expr {$die_y0 + ($i + 1) * $band - 2.0}]
  set_io_pin_constraint -pin_names [list scan_in\[$i\] scan_out\[$i\]] \
    -region left:[format %.2f $low]-[format %.2f $high]
}

# Put the reset, configuration and scan enable on the west edge
set_io_pin_constraint -pin_names {rst_n scan_en cfg_* init_done} -region left:*

# Place the pins and hold them for the later steps
place_pins -hor_layers M4 -ver_layers M5 \
  -corner_avoidance 2 {*}$exclusions
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
