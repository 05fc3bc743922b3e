# Route repair rounds

# Route again the nets that the router's report still names
# The router stops once its count no longer falls, with its faults held in place by
# the wires around them. Taking those nets' wires up, with the nets of the cells
# around each fault, and routing them again from their guides clears most of them.
# Each round looks a micron further round the faults than the one before, up to four,
# and then starts again at one.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set rounds $::env(ROUTE_REPAIR_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  set text ""
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
  }
  set count [regexp -all {violation type:} $text]
  puts "route repair: round $round, $count faults in $report"
  if {$count == 0} {
    break
  }

  set reach [expr {($round - 1) % 4 + 1}]

  # Collect the signal nets beside each fault
  set names {}
  foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        dict set names $name 1
      }
    }
  }

  # Add the nets of a macro's pins near a fault at that macro
  # The pins stand at 0.144 um, so a wire that can't reach one pin is often blocked by
  # the wires of the pins beside it.
  foreach {- sources y0 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \([-\d.]+, ([-\d.]+)\) - \([-\d.]+, ([-\d.]+)\)} $text] {
    foreach source $sources {
      if {![regexp {^inst:(.*)$} $source -> name]} {
        continue
      }
      set inst [$block findInst [string map {\\ ""} $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL" || [[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        if {$y >= $y0 - $reach && $y <= $y1 + $reach} {
          dict set names [$net getName] 1
        }
      }
    }
  }

  # Add the nets of every cell near a fault
  # A fault in a crowded spot is often held by wires of nets that it doesn't name.
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list [expr {round(($x0 - $reach) * $units)}] [expr {round(($y0 - $reach) * $units)}] \
      [expr {round(($x1 + $reach) * $units)}] [expr {round(($y1 + $reach) * $units)}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach window $boxes {
      lassign $window wx0 wy0 wx1 wy1
      if {$x >= $wx0 && $x <= $wx1 && $y >= $wy0 && $y <= $wy1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL"} {
            dict set names [$net getName] 1
          }
        }
        break
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "route repair: round $round, wires of $destroyed nets taken up"
  detailed_route {*}$::all_args
}
