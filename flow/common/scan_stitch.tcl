# Scan chain stitching by location

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_first_stage {inst} {
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Find a port's net, making one if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# Put a buffer of its own beside a scan port, from net source, and give back its output net
# A bare flop pin on a port would meet the outside load or driver directly, and every
# port needs a buffer.
proc buffer_beside_port {block bterm source name net_name} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "scan stitch: no cell $::env(SCAN_PORT_BUFFER)"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $net_name]
  foreach pin [$buffer getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin isInputSignal]} {
      $pin connect $source
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  set port [clock_port_of [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan stitch: can't trace the clock of [$inst getName] to a port"
  }
  dict lappend domains $port $inst
}

# Stitch each domain's chains
set listing {}
foreach {clock_port chains first} $::env(SCAN_DOMAINS) {
  if {![dict exists $domains $clock_port]} {
    error "scan stitch: no scan flop on clock port $clock_port"
  }
  set flops [dict get $domains $clock_port]
  dict unset domains $clock_port
  puts "scan stitch: $clock_port has [llength $flops] flops in $chains chains"

  # Order the chains' ports from south to north
  set ports {}
  for {set i $first} {$i < $first + $chains} {incr i} {
    set bterm [$block findBTerm scan_in\[$i\]]
    if {$bterm eq "NULL"} {
      error "scan stitch: no port scan_in\[$i\]"
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend ports [list $i $y]
  }
  set ports [lsort -real -index 1 $ports]

  # Cut the flops into one band a chain, from south to north
  set rows {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    lappend rows [list $inst $x $y]
  }
  set rows [lsort -integer -index 2 $rows]
  set count [llength $rows]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $rows [expr {$chain * $count / $chains}] \
      [expr {($chain + 1) * $count / $chains - 1}]]

    # Snake through an even number of strips, so that the chain starts and ends at the west edge
    set height [expr {([lindex $band end 2] - [lindex $band 0 2]) / double($units)}]
    set strips [expr {2 * max(1, round($height / 12.0))}]
    set size [llength $band]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lrange $band [expr {$strip * $size / $strips}] \
        [expr {($strip + 1) * $size / $strips - 1}]]
      if {$strip % 2 == 0} {
        set part [lsort -integer -index 1 $part]
      } else {
        set part [lsort -integer -decreasing -index 1 $part]
      }
      foreach row $part {
        lappend order [lindex $row 0]
      }
    }

    # Keep a synchronizer's first stage off the chain's end
    # The scan output would otherwise be a second load on the crossing.
    set last [expr {[llength $order] - 1}]
    set j $last
    while {$j >= 0 && [is_first_stage [lindex $order $j]]} {
      incr j -1
    }
    if {$j < 0} {
      error "scan stitch: a chain holds only synchronizer first stages"
    }
    if {$j != $last} {
      set moved [lindex $order $j]
      set order [lreplace $order $j $j]
      lappend order $moved
    }

    # Wire scan in, each QN to the next SI, and the last QN to scan out
    set index [lindex $ports $chain 0]
    set previous [port_net $block scan_in\[$index\]]
    if {$::env(SCAN_IN_BUFFERS)} {
      set previous [buffer_beside_port $block [$block findBTerm scan_in\[$index\]] $previous \
        scan_in_buffer_$index scan_in_$index]
    }
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block scan_chain_${index}_$position]
      }
      set previous [$output getNet]
      lappend listing "$index $position [$inst getName]"
      incr position
    }

    # Take scan out off its tie cell
    set out_port [$block findBTerm scan_out\[$index\]]
    if {$out_port eq "NULL"} {
      error "scan stitch: no port scan_out\[$index\]"
    }
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      $out_port disconnect
      if {[llength [$tied getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$tied getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach driver $drivers {
            if {[string match TIE* [[$driver getMaster] getName]]} {
              odb::dbInst_destroy $driver
            }
          }
          odb::dbNet_destroy $tied
        }
      }
    }
    # Drive scan out through a buffer of its own beside the port
    $out_port connect [buffer_beside_port $block $out_port $previous scan_out_buffer_$index scan_out_$index]
    puts "scan stitch: chain $index has [llength $order] flops"
  }
}

# Refuse flops on a clock that has no chain
if {[dict size $domains] > 0} {
  error "scan stitch: scan flops on clock ports without chains: [dict keys $domains]"
}

# Write the chains for the shift simulation
# Each scan flop has only QN, so the data inverts at every stage.
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# chain position instance"
puts $file [join $listing \n]
close $file
