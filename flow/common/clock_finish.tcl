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
# Hang registers that the clustering put on a far leaf on a nearer leaf instead
# The clustering measures straight lines across the macros. One register of the
# reorder buffer, east of the memory, was hung on a leaf 47 um to its west, and its
# routed clock wire went round the memory (159 um) and broke the clock slew limit; a
# gated leaf west of queue-state macro 2 took four registers east of it, with 132 um
# of wire. A register whose leaf buffer lies beyond the reach, or across a macro from
# it, moves to the nearest leaf of the same source that lies across no macro and within
# the reach, or at most half as far. Leaves of one source stand at one depth of its tree.
# The top sets no reach: its taps are padded to the slices' latency before this script,
# and a register moved to another leaf would leave that balance.
if {[info exists ::env(CLOCK_SINK_REACH)] && $::env(CLOCK_SINK_REACH) ne ""} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CLOCK_SINK_REACH) * $units}]
  set ::macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc across_macro {x0 y0 x1 y1} {
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set bottom [expr {min($y0, $y1)}]
    set top [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$left < $bx1 && $right > $bx0 && $bottom < $by1 && $top > $by0} {
        return 1
      }
    }
    return 0
  }
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> source] || ![drives_registers_only $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
      dict lappend leaves $source [list $net {*}[pin_center $driver]]
    }
  }
  set moves {}
  dict for {source list} $leaves {
    foreach leaf $list {
      lassign $leaf net dx dy
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [pin_center $iterm] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        set across [across_macro $x $y $dx $dy]
        if {$distance <= $reach && !$across} {
          continue
        }
        set best ""
        set best_distance 0
        foreach other $list {
          lassign $other other_net ox oy
          set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$other_net eq $net || [across_macro $x $y $ox $oy] ||
              ($other_distance > $reach && 2 * $other_distance > $distance)} {
            continue
          }
          if {$best eq "" || $other_distance < $best_distance} {
            set best $other_net
            set best_distance $other_distance
          }
        }
        if {$best ne ""} {
          lappend moves [list $iterm $net $best $distance $best_distance]
        }
      }
    }
  }
  foreach move $moves {
    lassign $move iterm from to distance best_distance
    $iterm disconnect
    $iterm connect $to
    puts [format "clock completion: %s/%s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$from getName] [expr {$distance / double($units)}] [$to getName] \
      [expr {$best_distance / double($units)}]]
  }
  puts "clock completion: [llength $moves] registers hung on a nearer leaf"
} else {
  puts "clock completion: CLOCK_SINK_REACH is not set, no register moved"
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement

# Hang each memory clock pin on the tree net that clocks it nearest the registers
# A buffer of its own stands beside the pin, since the pin's 25 fF at the end of a leaf's
# long wire arrived 20 to 50 ps after the registers. Its input goes on the tree net whose
# timed arrival at the pin comes nearest the registers' median. Nets of the source's own
# tree are tried, nearest driver first, and nets behind clock gates never.
proc tree_nets {block source} {
  set nets {}
  foreach net [$block getNets] {
    if {[regexp "^clknet_(leaf_)?\\d+(_\\d+)*(__f)?_$source\$" [$net getName]] && [driver_of $net] ne ""} {
      lappend nets $net
    }
  }
  return $nets
}
proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    error "clock completion: no timing pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

if {[info exists ::memory_clock_pins] && [llength $::memory_clock_pins]} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$::env(MEMORY_CLOCK_REACH) * $units}]
  set tries $::env(MEMORY_CLOCK_TRIES)
  set master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
  if {$master eq "NULL"} {
    error "clock completion: no cell $::env(MEMORY_CLOCK_BUFFER)"
  }

  # Time the registers' clock pins
  estimate_parasitics -placement
  set register_pins {}
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set name "[$inst getName]/CLK"
      set pin [get_pins -quiet [string map {\\ {}} $name]]
      if {$pin eq ""} {
        set pin [get_pins -quiet $name]
      }
      lappend register_pins $pin
    }
  }
  proc register_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival < 1e20} {
        lappend arrivals $arrival
      }
    }
    return $arrivals
  }
  set arrivals [register_arrivals $register_pins]
  if {[llength $arrivals] == 0} {
    error "clock completion: no register clock pin is timed"
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set first [lindex $arrivals 0]
  puts [format "clock completion: registers clocked at %.1f to %.1f ps, median %.1f ps" $first \
    [lindex $arrivals end] $median]

  set index 0
  foreach pair $::memory_clock_pins {
    lassign $pair iterm source
    lassign [pin_center $iterm] x y

    # Clock the memories that start the longest paths with the first registers
    set target $median
    foreach pattern $::env(MEMORY_CLOCK_EARLY) {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        set target $first
      }
    }

    # Stand a buffer just outside the memory's halo, level with its pin
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$index"]
    set net [odb::dbNet_create $block "clknet_memory_$index"]
    $net setSigType CLOCK
    set input ""
    foreach pin [$buffer getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isInputSignal]} {
        set input $pin
      } elseif {[$pin isOutputSignal]} {
        $pin connect $net
      }
    }
    $iterm connect $net
    set box [[$iterm getInst] getBBox]
    set halo [expr {int(3.0 * $units)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set bx [expr {[$box xMin] - $halo - [$master getWidth]}]
    } else {
      set bx [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $bx [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED

    # List the tree nets whose driver lies within reach and is clocked early enough, nearest first
    set candidates {}
    foreach tree [tree_nets $block $source] {
      set driver [driver_of $tree]
      lassign [pin_center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      set lead [expr {$target - [pin_arrival $driver]}]
      if {$distance <= $reach && $lead >= $::env(MEMORY_CLOCK_LEAD_MIN) && $lead <= $::env(MEMORY_CLOCK_LEAD_MAX)} {
        lappend candidates [list $tree $distance]
      }
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$tries - 1}]]
    if {[llength $candidates] == 0} {
      error "clock completion: no tree net of $source within reach of [[$iterm getInst] getName]"
    }

    # Time the pin on each and keep the nearest to the target
    # The buffer's load delays the net's other sinks, so a net whose registers then come
    # later than the latest register so far counts that delay twice against it.
    set latest [tcl::mathfunc::max {*}[register_arrivals $register_pins]]
    set best ""
    foreach candidate $candidates {
      lassign $candidate tree distance
      $input connect $tree
      estimate_parasitics -placement
      set arrival [pin_arrival $iterm]
      set later [expr {max(0.0, [tcl::mathfunc::max {*}[register_arrivals $register_pins]] - $latest)}]
      $input disconnect
      if {$arrival eq "" || $arrival > 1e20} {
        continue
      }
      set cost [expr {abs($arrival - $target) + 2.0 * $later}]
      if {$best eq "" || $cost < [lindex $best 3]} {
        set best [list $tree $arrival $distance $cost $later]
      }
    }
    if {$best eq ""} {
      error "clock completion: no tree net clocks [[$iterm getInst] getName]"
    }
    lassign $best tree arrival distance cost later
    $input connect $tree
    puts [format "clock completion: %s/%s on %s from %s, driver %.1f um away, %.1f ps (%+.1f ps), registers %+.1f ps, %d nets tried" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] [$tree getName] \
      [expr {$distance / double($units)}] $arrival [expr {$arrival - $target}] $later [llength $candidates]]
    incr index
  }
  estimate_parasitics -placement
}


# Order the scan chains by clock leaf
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  source [file join [file dirname [info script]] scan_order.tcl]
}

# Report the tree before repair
source [file join [file dirname [info script]] clock_report.tcl]

# Repair setup at both corners, then hold with the kit's delay cells freed
# The memories' inputs need 50 ps of hold at every corner. From buffers alone, that took
# six BUFx2 an input, and those of bank 1 and the reorder buffer filled the column
# between them, so that later repair buffers were legalized up to 49 um from their
# drivers and broke the slew limit. A delay cell gives about twice a BUFx2's delay at
# the fast corner for 1.4 times its area. They stay barred from every other repair.
repair_timing_helper -setup
set delay_cells {}
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  if {[llength $delay_cells] == 0} {
    error "clock completion: no cell matches HOLD_DELAY_CELLS $::env(HOLD_DELAY_CELLS)"
  }
  unset_dont_use $delay_cells
}
repair_timing_helper -hold
if {[llength $delay_cells] > 0} {
  set_dont_use $delay_cells
}
detailed_placement
check_placement -verbose
