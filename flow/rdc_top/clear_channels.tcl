# Channel clearing

# Move any logic that legalization left in a channel out to the nearer strip
# The channels hold only repeaters and the clock trunk. Cells drawn to the slices'
# side pins can land there, and the strips above and below have room for them.
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend channels [$blockage getBBox]
  }
}
set south_edge [tcl::mathfunc::min {*}[lmap box $channels {$box yMin}]]
set north_edge [tcl::mathfunc::max {*}[lmap box $channels {$box yMax}]]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isFixed] || [regexp {^(BUF|HB\d|INV|CKINV|TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $channels {
    if {$x > [$channel xMin] && $x < [$channel xMax] && $y > [$channel yMin] && $y < [$channel yMax]} {
      if {$y - $south_edge < $north_edge - $y} {
        $inst setLocation [$box xMin] [expr {$south_edge - $margin - [$box getDY]}]
      } else {
        $inst setLocation [$box xMin] [expr {$north_edge + $margin}]
      }
      incr moved
      break
    }
  }
}
puts "channel clearing: moved $moved cells out of the channels"

# Legalize the moved cells
if {$moved > 0} {
  detailed_placement
}
