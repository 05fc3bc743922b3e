# Top clock balance

set block [ord::get_db_block]
estimate_parasitics -placement

# Read the slice's own tree latency from its views
# The top's registers aim late at the latest way into the slice (max_clock_tree_path),
# which lies among the slice registers' own late arrivals. A view written before the
# slice's tree gives 0, since its arcs start at the clock pin, and the registers then
# aim at the pins. Aimed at the tree with such a view, the paths to and from the
# slices were timed 250 ps apart, and hold repair took 21,000 buffers.
proc view_table {text pin kind} {
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text place]} {
    return {}
  }
  set start [string first "timing_type : $kind;" $text [lindex $place 0]]
  if {$start < 0} {
    return {}
  }
  regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  if {$template eq "scalar"} {
    return [list {0 1000} [list $values $values]]
  }
  set start [string first "lu_table_template($template)" $text]
  regexp -start $start {index_1\("([^"]*)"\)} $text -> index
  list [split $index ,] [split $values ,]
}
proc table_value {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set slice_iterm ""
foreach iterm [$block getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [$iterm getNet] ne "NULL" &&
      [[$iterm getNet] getSigType] eq "CLOCK"} {
    set slice_iterm $iterm
    break
  }
}
set slice_master [[[$slice_iterm getInst] getMaster] getName]
set clock_pin [[$slice_iterm getMTerm] getName]
foreach scene {slow fast} files [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  set view_text ""
  foreach file $files {
    if {![string match *.gz $file]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {[regexp "cell\\s*\\(\\s*\"?$slice_master\"?\\s*\\)" $text]} {
        set view_text $text
        set view_file $file
      }
    }
  }
  if {$view_text eq ""} {
    error "clock balance: no $scene view of $slice_master"
  }
  set early [view_table $view_text $clock_pin min_clock_tree_path]
  set late [view_table $view_text $clock_pin max_clock_tree_path]
  if {$late eq ""} {
    set early {{0 1000} {0 0}}
    set late {{0 1000} {0 0}}
  }
  puts [format "clock balance: %s gives %.1f to %.1f ps inside the slice" $view_file \
    [table_value $early 20] [table_value $late 20]]
  dict set ::slice_tree $scene [list $early $late]
}

# Price a slice clock pin as its tree's root buffer loads it
# A view written before the slice's tree counts the slice's whole unbuffered clock
# net at its clock pin (about 3 pF), which no buffer can drive. The set_load is
# written into the stage's constraints, so the later stages keep it.
set pin_load [get_property [lindex [get_lib_pins */$slice_master/$clock_pin] 0] capacitance]
if {$pin_load > 100.0} {
  dict for {driver names} $::slice_branches {
    set_load -subtract_pin_load [expr {[llength $names] * $::env(CLOCK_SLICE_PIN_LOAD)}] \
      [get_nets -of_objects [get_pins $driver/Y]]
  }
  puts [format "clock balance: slice clock pins of %.0f fF priced at %s fF" $pin_load $::env(CLOCK_SLICE_PIN_LOAD)]
  estimate_parasitics -placement
}

# Collect the register clock pins behind a net, through buffers and gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}
proc timing_pin {name} {
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {$pin eq ""} {
    set pin [get_pins $name]
  }
  return $pin
}

# Name the groups that the balance evens out
# A slice group is the clock pins of one column's slices, timed with the slice's own
# tree. A tap group is every register behind one tap.
set groups {}
dict for {driver names} $::slice_branches {
  dict set groups $driver [list slice $driver [lmap name $names {timing_pin $name/$clock_pin}]]
}
foreach net_name $::trunk_tap_nets {
  set driver [string range $net_name 4 end]
  set pins [lmap name [clock_sinks [$block findNet $net_name]] {timing_pin $name}]
  dict set groups $driver [list tap $driver $pins]
}

# Time a group, late at the slow corner or early at the fast one
proc group_arrival {group {scene slow}} {
  lassign $group kind driver pins
  set property [expr {$scene eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if {$kind eq "slice"} {
      set slew [get_property $pin slew_max_rise]
      lassign [dict get $::slice_tree $scene] early late
      set arrival [expr {$arrival + [table_value [expr {$scene eq "slow" ? $late : $early}] $slew]}]
    }
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  list [expr {$sum / [llength $pins]}] $low $high
}

# Pad every group that arrives early up to the latest
# A pad buffer goes in front of the group's branch buffer, and the pads of a group
# stand in a row east of it: stacked on one spot, the legalizer spread them over
# 40 um of a channel and each took a third more delay. Each round adds at most one
# pad to a group and times the tree again. The target stays that of the first round,
# since a pad can overshoot it.
set pad_cell $::env(CLOCK_PAD_CELL)
set units [$block getDbUnitsPerMicron]
set pad_width [expr {[[[ord::get_db] findMaster $pad_cell] getWidth] / double($units) + 0.054}]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set ::pad_instances {}
for {set round 1} {$round <= 40} {incr round} {
  set arrivals [dict map {name group} $groups {lindex [group_arrival $group] 0}]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set padded 0
  dict for {name arrival} $arrivals {
    if {$arrival < $target - $tolerance} {
      set driver [$block findInst [lindex [dict get $groups $name] 1]]
      set box [$driver getBBox]
      set count [llength [lsearch -all $::pad_instances "[$driver getName]_pad*"]]
      set location [list [expr {[$box xMin] / double($units) + ($count + 1) * $pad_width}] [expr {[$box yMin] / double($units)}]]
      set pad [insert_buffer -buffer_cell $pad_cell -load_pins [timing_pin "[$driver getName]/A"] \
        -location $location -buffer_name [$driver getName]_pad_$count -net_name clk_[$driver getName]_pad_$count]
      lappend ::pad_instances [get_full_name $pad]
      incr padded
    }
  }
  puts [format "clock balance: round %d, target %.1f ps, %d groups padded" $round $target $padded]
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

# Report each group at both corners
dict for {name group} $groups {
  lassign [group_arrival $group slow] mean low high
  lassign [group_arrival $group fast] fast_mean fast_low fast_high
  puts [format "clock balance: %-28s %5d pins, slow late %.1f (%.1f to %.1f), fast early %.1f (%.1f to %.1f)" \
    $name [llength [lindex $group 2]] $mean $low $high $fast_mean $fast_low $fast_high]
}
puts "clock balance: [llength $::pad_instances] pad buffers"

# Keep the trunk, its pads and the slices' clock nets as built through the repairs
# The cells are legalized once and then held in place: left movable, a trunk buffer
# was pushed 31 um along the channel by the hold buffers' legalization.
detailed_placement
foreach inst [concat [lmap inst $::trunk_instances {$inst getName}] $::pad_instances] {
  set_dont_touch [get_cells [string map {\\ {}} $inst]]
  set_dont_touch [get_nets -of_objects [get_pins [string map {\\ {}} $inst]/A]]
  [$block findInst $inst] setPlacementStatus FIRM
}
foreach driver [dict keys $::slice_branches] {
  set_dont_touch [get_nets -of_objects [get_pins $driver/Y]]
}

# Read the constraints again, report the tree and repair both corners
source [file join [file dirname [info script]] .. common clock_finish.tcl]
