# Supply straps beside the macros
#
# The rows beside a macro end at its halo, so their rails are fed from one side only.
# Where the last regular M5 strap pair before a row end stands more than half a strap
# pitch from it, a pair of its own goes just outside the halo, over the rows' ends,
# and runs only along the macro. A row end at half a pitch then drops no more than the
# middle of a row between two regular pairs.
#
# Returns a list of pairs, each its west edge in um from the core's west edge, on the
# M5 track lattice of the regular straps, and its south and north ends in um. Each pair
# is a 0.216 um strap, a 0.096 um gap and another strap, as in the regular grid.

proc side_strap_offsets {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($units)}]
  set core_x1 [expr {[$core xMax] / double($units)}]
  set core_y0 [expr {[$core yMin] / double($units)}]
  set core_y1 [expr {[$core yMax] / double($units)}]
  set pitch $::env(STRAP_PITCH)
  set first [expr {$core_x0 + $::env(STRAP_OFFSET) - 0.108}]
  set pair 0.528
  set lattice 0.048
  set clearance 0.3
  set reach [expr {$pitch / 2.0}]
  set halo [lindex $::env(MACRO_PLACE_HALO) 0]

  # Each macro's box with its halo
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($units) - $halo}] \
      [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units) + $halo}] \
      [expr {[$box yMax] / double($units)}]]
  }

  # Regular pairs' west edges
  set regular {}
  for {set x $first} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    lappend regular $x
  }

  # A row end wants a pair within reach, on its own side of the halo
  set wanted {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach {side edge} [list west $x0 east $x1] {
      if {$edge <= $core_x0 + 1.0 || $edge >= $core_x1 - 1.0} {
        continue
      }
      # Skip an edge that meets another macro's halo over the same rows
      set probe [expr {$side eq "west" ? $edge - 0.5 : $edge + 0.5}]
      set shut 0
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$other ne $box && $probe > $ox0 && $probe < $ox1 && $oy0 < $y1 && $oy1 > $y0} {
          set shut 1
        }
      }
      if {$shut} {
        continue
      }
      set gap 1e9
      foreach x $regular {
        if {$side eq "west" && $x + $pair <= $edge} {
          set gap [expr {min($gap, $edge - $x - $pair)}]
        }
        if {$side eq "east" && $x >= $edge} {
          set gap [expr {min($gap, $x - $edge)}]
        }
      }
      if {$gap <= $reach} {
        continue
      }
      if {$side eq "west"} {
        set steps [expr {floor(($edge - $clearance - $pair - $core_x0) / $lattice + 1e-6)}]
      } else {
        set steps [expr {ceil(($edge + $clearance - $core_x0) / $lattice - 1e-6)}]
      }
      set offset [expr {$steps * $lattice}]
      # A regular pair across the row end feeds it already
      set crossed 0
      foreach x $regular {
        if {$x < $core_x0 + $offset + $pair + 0.1 && $x + $pair > $core_x0 + $offset - 0.1} {
          set crossed 1
        }
      }
      if {!$crossed} {
        set south [expr {max($core_y0, $y0 - 1.0)}]
        set north [expr {min($core_y1, $y1 + 1.0)}]
        lappend wanted [list $side $offset $south $north]
      }
    }
  }

  # Two wanted pairs within 2 um on one side: the one farther from the macros serves both
  set pairs {}
  foreach item [lsort -real -index 1 $wanted] {
    lassign $item side offset south north
    set merged 0
    for {set i 0} {$i < [llength $pairs]} {incr i} {
      lassign [lindex $pairs $i] other_side other other_south other_north
      if {$other_side eq $side && abs($other - $offset) < 2.0} {
        set keep [expr {$side eq "west" ? min($other, $offset) : max($other, $offset)}]
        lset pairs $i [list $side $keep [expr {min($south, $other_south)}] [expr {max($north, $other_north)}]]
        set merged 1
      }
    }
    if {!$merged} {
      lappend pairs [list $side $offset $south $north]
    }
  }
  set result {}
  foreach item $pairs {
    lappend result [lmap value [lrange $item 1 3] {format %.3f $value}]
  }
  return $result
}

# Cut the side pairs back to their macros' rows
# The grid generator lays a stripe over the whole core. Along the rest of its length a
# side pair would only take tracks, so its straps and their vias end 1 um past the macro.
proc trim_side_straps {pairs} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core_x0 [[$block getCoreArea] xMin]
  set trimmed 0
  foreach item $pairs {
    lassign $item offset south north
    set x0 [expr {$core_x0 + round($offset * $units)}]
    set x1 [expr {$x0 + round(0.528 * $units)}]
    set y0 [expr {round($south * $units)}]
    set y1 [expr {round($north * $units)}]
    foreach name {VDD VSS} {
      foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$x < $x0 || $x > $x1} {
            continue
          }
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > $y1 - $y0} {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [expr {max([$box yMin], $y0)}] \
              [$box xMax] [expr {min([$box yMax], $y1)}] STRIPE
            odb::dbSBox_destroy $box
            incr trimmed
          } elseif {$y < $y0 || $y > $y1} {
            odb::dbSBox_destroy $box
            incr trimmed
          }
        }
      }
    }
  }
  # Cut the supply pins back with them
  foreach name {VDD VSS} {
    foreach port [[$block findNet $name] getBTerms] {
      foreach pin [$port getBPins] {
        set boxes {}
        foreach box [$pin getBoxes] {
          set layer [$box getTechLayer]
          set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          foreach item $pairs {
            lassign $item offset south north
            set x0 [expr {$core_x0 + round($offset * $units)}]
            if {$x >= $x0 && $x <= $x0 + round(0.528 * $units)} {
              set y0 [expr {max([$box yMin], round($south * $units))}]
              set y1 [expr {min([$box yMax], round($north * $units))}]
              set bounds [expr {$y0 < $y1 ? [list [$box xMin] $y0 [$box xMax] $y1] : {}}]
              incr trimmed
            }
          }
          if {$bounds ne {}} {
            lappend boxes [list $layer $bounds]
          }
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        foreach item $boxes {
          odb::dbBox_create $pin [lindex $item 0] {*}[lindex $item 1]
        }
        $pin setPlacementStatus $status
      }
    }
  }
  return $trimmed
}
