# Scan chain order by clock leaf

# Chains are stitched by location before the tree exists, so most links joined flops on
# different leaves, and every hold cell on a shift path sat on such a link, since the
# late derate on the paths' own branches gives them 7 to 15 ps of skew. Each chain keeps
# its flops and ports, and runs through one leaf's flops before it moves to the next.
set block [ord::get_db_block]

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_first_stage {inst} {
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Trace each chain from its scan input to the buffer of its scan output
# The database, not the chain file, gives the order, so that the step can run again.
# Find the scan input, or the scan output's buffer, that a flop's output reaches
# Placement may have buffered a link, so the search passes through buffers, and gives
# back the load and the net that it sits on.
proc scan_next {net index} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set found {}
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          lappend found [list $inst $net]
        } elseif {[$inst getName] eq "scan_out_buffer_$index"} {
          lappend found [list end $net]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $found] > 1} {
      error "scan order: chain $index splits after [[lindex $nets 0] getName]"
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    set nets $further
  }
  error "scan order: chain $index ends at [$net getName]"
}
set chains {}
set heads {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  if {[$block findInst scan_out_buffer_$index] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set buffer [$block findInst scan_in_buffer_$index]
  if {$buffer ne "NULL"} {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set flops {}
  set previous ""
  while {1} {
    lassign [scan_next $net $index] inst reached
    if {$previous eq ""} {
      dict set heads $index $reached
    } else {
      dict set outputs [$previous getName] $reached
    }
    if {$inst eq "end"} {
      break
    }
    lappend flops $inst
    set previous $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > 1000000} {
      error "scan order: chain $index breaks at [$inst getName]"
    }
  }
  if {[llength $flops] == 0} {
    error "scan order: chain $index has no flop"
  }
  dict set chains $index $flops
}
if {[dict size $chains] == 0} {
  error "scan order: no chain found"
}

set listing {}
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index]
  # Group the flops by the net on their clock pin, in the order the leaves are first met
  set groups {}
  set before 0
  set last_clock ""
  foreach inst $flops {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "scan order: [$inst getName] has no clock"
    }
    dict lappend groups [$clock getName] $inst
    if {$last_clock ne "" && $clock ne $last_clock} {
      incr before
    }
    set last_clock $clock
  }

  # Run through each group from the flop nearest the last one
  set head [dict get $heads $index]
  lassign [scan_center [lindex $flops 0]] x y
  set order {}
  dict for {clock members} $groups {
    while {[llength $members] > 0} {
      set best 0
      set best_distance -1
      set i 0
      foreach inst $members {
        lassign [scan_center $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      lassign [scan_center $inst] x y
    }
  }

  # Keep a synchronizer's first stage off the chain's end
  set end [expr {[llength $order] - 1}]
  set j $end
  while {$j >= 0 && [scan_first_stage [lindex $order $j]]} {
    incr j -1
  }
  if {$j < 0} {
    error "scan order: chain $index holds only synchronizer first stages"
  }
  if {$j != $end} {
    set moved [lindex $order $j]
    set order [lreplace $order $j $j]
    lappend order $moved
  }

  # Find the scan output's buffer
  set out_pin ""
  foreach iterm [[$block findInst scan_out_buffer_$index] getITerms] {
    if {[$iterm isInputSignal]} {
      set out_pin $iterm
    }
  }

  # Wire the chain again in the new order
  set previous $head
  set position 0
  set after 0
  set last_clock ""
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [dict get $outputs [$inst getName]]
    set clock [[$inst findITerm CLK] getNet]
    if {$last_clock ne "" && $clock ne $last_clock} {
      incr after
    }
    set last_clock $clock
    lappend listing "$index $position [$inst getName]"
    incr position
  }
  $out_pin disconnect
  $out_pin connect $previous
  puts "scan order: chain $index, [llength $order] flops on [dict size $groups] clock nets, links across nets $before before and $after after"
}

# Write the chains for the shift simulation
set stream [open $::env(SCAN_CHAIN_FILE) w]
puts $stream "# chain position instance"
puts $stream [join $listing \n]
close $stream
