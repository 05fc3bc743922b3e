# Routed slew ECO

# Mend the nets that still break a slew limit on the routed database
# A repair buffer that legalization moves far from its driver leaves a long wire on a
# small driver. The repairs before routing see the buffer where it was meant to stand,
# so they can't mend it; on the slice, such nets of the reorder buffer's fields broke the
# slew limit at sign-off. Each round reads the slews on extracted wires, sizes each
# such net's driver up within its function and threshold voltage, or, where no size
# meets the limit, puts a strong buffer beside the driver to drive the net's loads. It
# then legalizes the changed cells with every other cell held and routes their nets
# again. Nothing changes where no slew limit is broken.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {![grt::have_routes]} {
  error "routed slew ECO: the database holds no global routes"
}

# Keep this share of each limit in hand
set margin [expr {1.0 - $::env(ROUTED_SLEW_MARGIN) / 100.0}]

# Extract once and give the parasitics to each corner
proc annotate {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_slew.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The pins that break a slew limit, each with its limit and slew, from the timer's report
# Every line that names a violation must parse, or the stage stops.
proc slew_violations {} {
  sta::with_output_to_variable report { report_check_types -max_slew -violators -digits 4 }
  set rows {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
      error "routed slew ECO: can't read the slew report's line: $line"
    }
    dict set rows $pin [list $limit $slew]
  }
  if {[dict size $rows] != [sta::max_slew_violation_count]} {
    error "routed slew ECO: the report names [dict size $rows] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $rows
}

# The worst slew on a net's pins, from the timer, in ps as the kit's Liberty
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# The middle of a pin's shapes, in microns
proc pin_center_um {iterm} {
  set box [$iterm getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# The cell's threshold-voltage suffix, which a size change keeps
proc vt_of {name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
  return $vt
}

# A cell on the don't-use list, less the list's patterns that a size change may pass
# Scan flops are kept from synthesis only because they are swapped in after the
# floorplan; a larger scan flop of the same Vt is a size of a cell that is already there.
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ni $::env(ROUTED_SLEW_SIZES) && [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The worst slew on the nets into a cell, which a larger cell loads more
proc input_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      set slew [net_slew $net]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Size each net's driver up until the net's pins keep the margin
# A larger driver loads the net before it more, so a size is taken only if that net
# keeps the margin too; else the size that leaves the least over. The violations are
# read again after each pass, so that a driver before a sized cell is sized in turn.
proc size_drivers {margin} {
  set sized {}
  # A net buffered in this round is timed again only on its new wires, in the next
  set buffered {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violations [slew_violations]
    if {[dict size $violations] == 0} {
      break
    }
    puts "routed slew ECO: sizing pass $pass, [dict size $violations] pins over"
    set done {}
    dict for {name row} $violations {
      lassign $row limit slew
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "routed slew ECO: no pin $name"
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        puts "routed slew ECO: $name: its net [$net getName] has no cell driver, left as it is"
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $done [$inst getName]] || [dict exists $buffered [$inst getName]]} {
        continue
      }
      dict set done [$inst getName] 1
      set master [[$inst getMaster] getName]
      set cell [lindex [get_lib_cells */$master] 0]
      if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_} $master -> stem]} {
        error "routed slew ECO: can't read the drive of $master"
      }
      set candidates {}
      foreach equivalent [get_lib_cells -quiet */${stem}x*_ASAP7_75t_[vt_of $master]] {
        set candidate [get_name $equivalent]
        if {![dont_use $candidate] && [sta::equiv_cells $cell $equivalent] &&
            [get_property $equivalent area] > [get_property $cell area]} {
          lappend candidates [list $candidate [get_property $equivalent area]]
        }
      }
      set target [expr {$margin * $limit}]
      set best $master
      set best_over [expr {max([net_slew $net], [input_slew $inst]) - $target}]
      foreach candidate [lsort -real -index 1 -unique $candidates] {
        replace_cell [$inst getName] [lindex $candidate 0]
        set over [expr {max([net_slew $net], [input_slew $inst]) - $target}]
        if {$over < $best_over} {
          set best [lindex $candidate 0]
          set best_over $over
        }
        if {$over <= 0} {
          break
        }
      }
      # Where no size meets the limit, a strong buffer beside the driver drives the
      # net's loads instead, and the driver keeps its size
      if {$best_over > $limit - $target} {
        replace_cell [$inst getName] $master
        lassign [pin_center_um $driver] x y
        set buffer [insert_buffer -buffer_cell $::env(ROUTED_SLEW_BUFFER) -net [$net getName] \
          -location [list $x $y] -buffer_name slew_eco -net_name slew_eco]
        if {[catch {get_name $buffer} buffer_name]} {
          set buffer_name [$buffer getName]
        }
        dict set sized $buffer_name 1
        dict set buffered $buffer_name 1
        dict set buffered [$inst getName] 1
        puts [format "routed slew ECO: %s: no size of %s (%s) meets %.1f ps, %s (%s) after it instead" \
          $name $master [$inst getName] $limit $buffer_name $::env(ROUTED_SLEW_BUFFER)]
        continue
      }
      replace_cell [$inst getName] $best
      dict set sized [$inst getName] 1
      puts [format "routed slew ECO: %s: %s from %s to %s, net slew %.1f to %.1f ps, into it %.1f ps, against %.1f" \
        $name [$inst getName] $master $best $slew [net_slew $net] [input_slew $inst] $limit]
    }
  }
  return $sized
}

# Legalize the sized cells with every other cell held, and route their nets again
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc place_and_route {block sized before} {
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $sized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # Take up the wires of every net at a cell that is resized or moved
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "routed slew ECO: [dict size $sized] drivers sized, [dict size $changed] nets at changed cells, wires of $destroyed taken up"
  global_route -end_incremental
  set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$::all_args
  uplevel #0 [list source [file join $::route_slew_dir route_repair.tcl]]
}
set ::route_slew_dir [file dirname [info script]]

# Rounds of sizing and routing
# Routing the changed nets again can lengthen others, so each round reads the slews on
# the new wires, until none is over a limit or the rounds run out.
annotate
set changed_db 0
for {set slew_round 1} {$slew_round <= $::env(ROUTED_SLEW_ROUNDS)} {incr slew_round} {
  set violations [slew_violations]
  puts "routed slew ECO: round $slew_round, [dict size $violations] pins over a slew limit"
  if {[dict size $violations] == 0} {
    break
  }
  set before [cell_states $block]
  set sized [size_drivers $margin]
  if {[dict size $sized] == 0} {
    break
  }
  place_and_route $block $sized $before
  set changed_db 1
  annotate
}

# Report what is left and save the database in place of the routed one
set left [slew_violations]
puts "routed slew ECO: [dict size $left] pins over a slew limit after"
dict for {name row} $left {
  lassign $row limit slew
  puts [format "routed slew ECO: left %s %.1f ps against %.1f" $name $slew $limit]
}
report_worst_slack -max
report_worst_slack -min
if {$changed_db} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  puts "routed slew ECO: nothing was changed, the routed database stays as it is"
}
