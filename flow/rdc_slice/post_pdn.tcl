# Slice grid trim and scan swap

# Cut the side strap pairs back to their macros
source $::env(SLICE_FLOW)/side_straps.tcl
puts "pdn: [trim_side_straps [side_strap_offsets]] side strap shapes, vias and pin boxes cut back"

# Keep the memories' via pads on M4 to an odd number of widths
# The memories' M4 rails are 0.096 um tall, and the grid's vias onto them took the
# rails' height. The kit's rules bar an M4 width of an even number of minimum widths,
# and the abstracts' layouts are empty, so each pad stood alone in the GDS. One row of
# cuts with a pad of three widths stays inside the rail.
set block [ord::get_db_block]
set m4_width [[[[ord::get_db] getTech] findLayer M4] getWidth]
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} {
    continue
  }
  set rows [$params getNumCutRows]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * [$params getYBottomEnclosure]}]
  if {$height % $m4_width == 0 && ($height / $m4_width) % 2 == 0} {
    $params setNumCutRows 1
    $params setYBottomEnclosure [expr {(3 * $m4_width - [$params getYCutSize]) / 2}]
    $via setViaParams $params
    puts "pdn: [$via getName] given an M4 pad of three widths in place of [expr {$height / $m4_width}]"
  }
}

# Drop the single-cut vias where a strap only clips a memory's edge
# A strap that overhangs a memory's edge by less than its width lands on the rails'
# ends with single cuts, whose M4 pads came within 27 nm of the pins' routed stubs.
# Every rail is also crossed by whole straps.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend memories [$inst getBBox]
  }
}
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getTechVia] eq "NULL" || [[$sbox getTechVia] getName] ne "VIA45"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box $memories {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          odb::dbSBox_destroy $sbox
          incr dropped
          break
        }
      }
    }
  }
}
puts "pdn: $dropped single-cut vias dropped at the memories' edges"

# Swap the flops for scan flops
source $::env(COMMON_FLOW)/scan_swap.tcl
