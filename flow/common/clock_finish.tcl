# Clock tree completion

set block [ord::get_db_block]

# Drive each memory clock pin from a buffer of its own beside the pin
# The buffer hangs on the net that feeds the nearest register leaf, so that it stands at
# the depth of a leaf buffer. Hung on the leaf itself, a memory pin got the leaf's long
# wire on top and was clocked up to 90 ps after the registers. Leaves behind a clock gate
# carry a gated clock, and leaves that feed gates or further buffers arrive early, so only
# leaves of the source net that drive registers alone are taken.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc drives_registers_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
if {[info exists ::memory_clock_pins]} {
  set units [$block getDbUnitsPerMicron]
  set index 0
  foreach pair $::memory_clock_pins {
    lassign $pair iterm source
    lassign [pin_center $iterm] x y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
      if {![string match "clknet_leaf_*_$source" [$net getName]] || ![drives_registers_only $net]} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      lassign [pin_center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock completion: no leaf of $source for [[$iterm getInst] getName]"
    }

    # Copy the leaf's buffer onto the leaf's input net
    set leaf [$best getInst]
    set feed ""
    foreach input [$leaf getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set feed [$input getNet]
      }
    }
    if {$feed eq ""} {
      error "clock completion: leaf buffer [$leaf getName] has no input net"
    }

    set master [$leaf getMaster]
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$index"]
    set net [odb::dbNet_create $block "clknet_memory_$index"]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isInputSignal]} {
        $pin connect $feed
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $iterm connect $net

    # Stand the buffer just outside the memory's halo, level with its pin
    set box [[$iterm getInst] getBBox]
    set halo [expr {int(3.0 * $units)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set bx [expr {[$box xMin] - $halo - [$master getWidth]}]
    } else {
      set bx [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $bx [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "clock completion: %s/%s on %s from %s, leaf %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$buffer getName] [$feed getName] [expr {$best_distance / double($units)}]]
    incr index
  }
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

# Report the tree before repair
source [file join [file dirname [info script]] clock_report.tcl]

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
