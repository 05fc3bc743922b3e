# Clock tree completion

set block [ord::get_db_block]

# Hang each memory clock pin on the nearest leaf of its clock's register tree
# Leaves behind a clock gate carry a gated clock, and leaves that feed gates or further
# buffers arrive early, so only leaves of the source net that drive registers alone
# are taken.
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
if {[info exists ::memory_clock_pins]} {
  foreach pair $::memory_clock_pins {
    lassign $pair iterm source
    lassign [pin_center $iterm] x y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
      if {![string match "clknet_leaf_*_$source" [$net getName]] || ![drives_registers_only $net]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [pin_center $driver] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      error "clock completion: no leaf of $source for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "clock completion: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
