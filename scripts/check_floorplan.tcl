# Floorplan and scan check

set failures 0
proc result {ok name text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

# Targets of the specification by level
# Each edge lists the ports that must lie on it. Chains give each clock port with its
# chain count and first scan port.
set targets {
  rdc_slice {
    utilization 62
    slvt_pct 28
    top_layer M5
    supply_layers {M5}
    edges {
      north {cpl_* db_* fr_*}
      south {req_* rsp0_* rsp1_*}
      west {clk rst_n scan_en scan_in* scan_out* cfg_* init_done}
    }
    chains {clk 4 0}
  }
  rdc_top {
    slvt_pct 28
    aspect 2.0
    top_layer M7
    supply_layers {M8 M9}
    edges {
      north {db_* fr_* cpl_*}
      south {pr0_* pr1_* rsp0_* rsp1_*}
      southwest {clk rst_n apb_*}
      west {scan_en scan_in* scan_out*}
    }
    corner 100.0
    chains {- SLICE_CHAINS 0 clk 8 SLICE_CHAINS apb_pclk 1 TOP_CHAINS}
    slices {master rdc_slice columns 4 channel 12.0}
  }
}
set design $::env(DESIGN_NAME)
set target [dict get $targets $design]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Read the placed design
set layout $::env(RESULTS_DIR)/placed.def
if {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
}
puts "check_floorplan: reading $layout"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::units)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Count the slices from the scan ports
# Each slice carries four chains and the top nine more, so the port width gives the
# slice count that the chain numbers follow.
if {[dict exists $target slices]} {
  set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
  set slice_count [expr {($scan_ports - 9) / 4}]
  puts "check_floorplan: $scan_ports scan inputs, so $slice_count slices"
  set chain_first [list SLICE_CHAINS [expr {4 * $slice_count}] TOP_CHAINS [expr {4 * $slice_count + 8}]]
  dict set target chains [string map $chain_first [dict get $target chains]]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
proc is_repeater {inst} {
  regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]
}
proc is_physical {inst} {
  regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]
}

# Check the routing layers
puts "check_floorplan: routing layers"
set top_layer [dict get $target top_layer]
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] layers/setting \
  "the flow routes up to $::env(MAX_ROUTING_LAYER), the target is $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
set supply_off {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ni [dict get $target supply_layers]} {
          lappend supply_off "[$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] layers/pins \
  "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 3]"
set supply_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply_count [llength [$net getBTerms]]
  }
}
result [expr {$supply_count > 0 && [llength $supply_off] == 0}] layers/supply \
  "$supply_count supply ports, [llength $supply_off] off [dict get $target supply_layers]\
   [lrange $supply_off 0 3]"

# Check the outline against the synthesized area
puts "check_floorplan: utilization"
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  if {![is_physical $inst] || [string match TAPCELL* [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "check_floorplan: core %.0f um2, placed cells, taps and macros %.0f um2, %.1f%%" \
  $core_area $placed_area [expr {100.0 * $placed_area / $core_area}]]
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  result [expr {$::env(CORE_UTILIZATION) == $goal}] utilization/setting \
    "the flow sizes the core at $::env(CORE_UTILIZATION)%, the target is $goal%"

  # Sum the synthesized netlist's cells
  set synthesized 0.0
  set count 0
  set netlist [open $::env(SYNTH_NETLIST_FILES)]
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> name instance]} {
      continue
    }
    if {$name in {module input output inout wire assign}} {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no master $name for instance $instance in the netlist"
    }
    set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
  }
  close $netlist
  set sized [expr {100.0 * $synthesized / $core_area}]
  result [expr {abs($sized - $goal) <= 1.0}] utilization/outline \
    [format "%d synthesized instances of %.0f um2 fill %.1f%% of the core" $count $synthesized $sized]
}

# Check the SLVT share of the cells
# Taps, fillers and decaps carry no logic and are left out of the count.
puts "check_floorplan: threshold voltage"
set logic_cells 0
set slvt_cells 0
foreach inst $cells {
  if {[is_physical $inst]} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt_cells
  }
}
set slvt_limit [dict get $target slvt_pct]
set slvt_share [expr {$logic_cells == 0 ? 100.0 : 100.0 * $slvt_cells / $logic_cells}]
result [expr {$logic_cells > 0 && $slvt_share <= $slvt_limit}] cells/slvt \
  [format "%d of %d cells are SLVT, %.1f%%, the limit is %s%%" $slvt_cells $logic_cells $slvt_share $slvt_limit]

# Check the die's shape
if {[dict exists $target aspect]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set goal [dict get $target aspect]
  result [expr {abs($ratio - $goal) <= 0.01 * $goal}] outline/aspect \
    [format "die %.1f x %.1f um, width %.3f times the height, the target is %s" \
      [um [$die dx]] [um [$die dy]] $ratio $goal]
}

# Check that every port lies on its edge
puts "check_floorplan: pin sides"
set misplaced {}
set unmatched {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edges {}
  if {$x - [$die xMin] < $units} { lappend edges west }
  if {[$die xMax] - $x < $units} { lappend edges east }
  if {$y - [$die yMin] < $units} { lappend edges south }
  if {[$die yMax] - $y < $units} { lappend edges north }
  set found ""
  dict for {edge patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if {$found eq "" && [string match $pattern $name]} {
        set found $edge
      }
    }
  }
  if {$found eq ""} {
    lappend unmatched $name
    continue
  }
  incr checked
  if {$found eq "southwest"} {
    set reach [expr {[dict get $target corner] * $units}]
    set near [expr {($x - [$die xMin]) <= $reach && ($y - [$die yMin]) <= $reach}]
    if {!$near || ("west" ni $edges && "south" ni $edges)} {
      lappend misplaced "$name at ([um $x] [um $y])"
    }
  } elseif {$found ni $edges} {
    lappend misplaced "$name at ([um $x] [um $y]) not $found"
  }
}
result [expr {[llength $unmatched] == 0}] pins/known \
  "[llength $unmatched] ports without a target edge [lrange $unmatched 0 3]"
result [expr {$checked > 0 && [llength $misplaced] == 0}] pins/sides \
  "$checked ports checked, [llength $misplaced] off their edge [lrange $misplaced 0 3]"

# Find the edge of a master that holds all its signal pins, or none if they lie on several
proc pin_edge {master} {
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] <= 0} {
          dict set edges west 1
        } elseif {[$box xMax] >= [$master getWidth]} {
          dict set edges east 1
        } elseif {[$box yMin] <= 0} {
          dict set edges south 1
        } else {
          dict set edges north 1
        }
      }
    }
  }
  if {[dict size $edges] == 1} {
    return [dict keys $edges]
  }
  return ""
}

# Check that every macro with its pins on one edge faces open core with them
puts "check_floorplan: macros"
set turned {}
set blind {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] $orient"
    continue
  }
  set edge [pin_edge [$inst getMaster]]
  if {$edge ni {west east}} {
    continue
  }
  if {$orient in {MY R180}} {
    set edge [dict get {west east east west} $edge]
  }
  set box [$inst getBBox]
  if {$edge eq "west"} {
    set front [list [expr {[$box xMin] - $units}] [$box xMin]]
  } else {
    set front [list [$box xMax] [expr {[$box xMax] + $units}]]
  }
  lassign $front x0 x1
  set open [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax]}]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && $x1 > [$obox xMin] && $x0 < [$obox xMax] &&
        [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
      set open 0
    }
  }
  if {!$open} {
    lappend blind [$inst getName]
  }
}
result [expr {[llength $turned] == 0}] macros/orientation \
  "[llength $macros] macros, [llength $turned] turned [lrange $turned 0 3]"
result [expr {[llength $blind] == 0}] macros/facing \
  "[llength $blind] macros whose pins face an edge or another macro [lrange $blind 0 3]"

# Check the slice's memory rows
if {$design eq "rdc_slice"} {
  set wrong {}
  foreach inst $macros {
    set box [$inst getBBox]
    set north [expr {[$core yMax] - [$box yMax] < 4 * $units}]
    set south [expr {[$box yMin] - [$core yMin] < 4 * $units}]
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 { set ok [expr {$south && !$north}] }
      default { set ok [expr {$north && !$south}] }
    }
    if {!$ok} {
      lappend wrong [$inst getName]
    }
  }
  result [expr {[llength $wrong] == 0}] macros/rows \
    "reorder buffer and banks north, register files south: [llength $wrong] out of place\
     [lrange $wrong 0 3]"
}

# Check the top's slice array
# Column k holds slice 2k in the north row and slice 2k+1 in the south row, all in one
# orientation, with channels of at most the limit between neighbours.
if {[dict exists $target slices]} {
  set array [dict get $target slices]
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq [dict get $array master]} {
      if {![regexp {^slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "no slice index in [$inst getName]"
      }
      dict set slices $index $inst
    }
  }
  set orients [lsort -unique [lmap inst [dict values $slices] {$inst getOrient}]]
  result [expr {[dict size $slices] == $slice_count && [llength $orients] == 1}] slices/array \
    "[dict size $slices] slices of $slice_count in orientations $orients"
  set width [[[lindex [dict values $slices] 0] getMaster] getWidth]
  set height [[[lindex [dict values $slices] 0] getMaster] getHeight]

  # Find each column's edge and each row's foot from the slices that hold them
  set column_x {}
  set row_y {}
  foreach {index inst} $slices {
    set column [expr {$index / 2}]
    set row [expr {$index % 2 == 0 ? "north" : "south"}]
    dict lappend column_x $column [[$inst getBBox] xMin]
    dict lappend row_y $row [[$inst getBBox] yMin]
  }
  set misplaced {}
  dict for {key values} [dict merge $column_x $row_y] {
    if {[llength [lsort -unique $values]] != 1} {
      lappend misplaced $key
    }
  }
  set columns [dict get $array columns]
  set ok [expr {[llength $misplaced] == 0 && [dict size $column_x] == $columns && [dict size $row_y] == 2}]
  if {$ok} {
    set north_y [lindex [dict get $row_y north] 0]
    set south_y [lindex [dict get $row_y south] 0]
    set ok [expr {$north_y > $south_y}]
    for {set k 1} {$k < $columns} {incr k} {
      if {[lindex [dict get $column_x $k] 0] <= [lindex [dict get $column_x [expr {$k - 1}]] 0]} {
        set ok 0
      }
    }
  }
  result $ok slices/grid \
    "[dict size $column_x] columns west to east, even slices north of odd ones, out of line: $misplaced"

  # Measure the channels, the gaps with a slice on both sides
  set gaps {}
  set channels {}
  if {$ok} {
    proc column_edge {k} {
      lindex [dict get $::column_x $k] 0
    }
    for {set k 0} {$k < $columns} {incr k} {
      set north [dict exists $slices [expr {2 * $k}]]
      set south [dict exists $slices [expr {2 * $k + 1}]]
      set x0 [column_edge $k]
      if {$north && $south} {
        set y0 [expr {$south_y + $height}]
        lappend gaps [um [expr {$north_y - $y0}]]
        lappend channels [list $x0 $y0 [expr {$x0 + $width}] $north_y]
      }
      if {$k == 0} {
        continue
      }
      set xw [expr {[column_edge [expr {$k - 1}]] + $width}]
      foreach {row y offset} [list north $north_y 0 south $south_y 1] {
        if {[dict exists $slices [expr {2 * $k + $offset}]] && [dict exists $slices [expr {2 * ($k - 1) + $offset}]]} {
          lappend gaps [um [expr {$x0 - $xw}]]
          lappend channels [list $xw $y $x0 [expr {$y + $height}]]
        }
      }
    }
  }
  set wide 0
  foreach gap $gaps {
    if {$gap > [dict get $array channel] + 1e-6 || $gap < 0} {
      incr wide
    }
  }
  result [expr {$ok && $wide == 0}] slices/channels \
    "[llength $gaps] channels of [lsort -real -unique $gaps] um"

  # Allow only repeaters and clock gates in the channels
  set strangers {}
  foreach inst $cells {
    if {[is_repeater $inst] || [is_physical $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
        lappend strangers [$inst getName]
        break
      }
    }
  }
  result [expr {$ok && [llength $strangers] == 0}] keepout/channels \
    "[llength $strangers] cells other than repeaters in the channels [lrange $strangers 0 3]"

  # Check that each pair's completion broadcast register stands in the north strip above its column
  set strays {}
  set counted 0
  if {$ok} {
    set array_top [expr {$north_y + $height}]
    foreach inst $cells {
      set name [$inst getName]
      if {![regexp {^completion_distribution\.pair_cpl_(data|slot|beat)\\?\[(\d+)\\?\]} $name -> field bit]} {
        continue
      }
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      set pair [expr {$bit / [dict get {data 256 slot 5 beat 1} $field]}]
      set box [$inst getBBox]
      set x0 [column_edge $pair]
      incr counted
      if {[$box yMin] < $array_top || [$box xMin] < $x0 || [$box xMax] > $x0 + $width} {
        lappend strays "$name ([um [$box xMin]] [um [$box yMin]])"
      }
    }
  }
  result [expr {$counted > 0 && [llength $strays] == 0}] slices/broadcast \
    "$counted completion broadcast registers, [llength $strays] not above their column [lrange $strays 0 2]"
}

# Check that no cell lies in a macro's halo
puts "check_floorplan: keep-outs"
set intruders {}
set reach [expr {round(($halo - 0.01) * $units)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
result [expr {[llength $intruders] == 0}] keepout/halos \
  "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 1]"

# Find the pins and output ports that a net reaches through repeaters
proc reached_pins {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Keep the scan steps among a net's loads: scan inputs, blocks' scan inputs and scan outputs
proc scan_steps {net} {
  set steps {}
  foreach reached [reached_pins $net] {
    lassign $reached kind pin
    if {$kind eq "port"} {
      if {[string match scan_out* [$pin getName]]} {
        lappend steps [list port $pin]
      }
      continue
    }
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {$name eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend steps [list flop $inst]
    } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $name]} {
      lappend steps [list block $pin]
    }
  }
  return $steps
}

# Trace a clock pin back through repeaters and clock gates to its port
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
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Check the scan flops and their enable
puts "check_floorplan: scan"
set plain {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
result [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] scan/swapped \
  "[llength $scan_flops] scan flops, [llength $plain] storage cells without scan [lrange $plain 0 3]"
set enabled {}
foreach reached [reached_pins [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]] {
  lassign $reached kind pin
  if {$kind eq "pin" && [[$pin getMTerm] getName] eq "SE"} {
    dict set enabled [$pin getInst] 1
  }
}
set loose 0
foreach inst $scan_flops {
  if {![dict exists $enabled $inst]} {
    incr loose
  }
}
result [expr {$loose == 0}] scan/enable "$loose scan flops whose SE the scan enable doesn't reach"

# Follow each chain from its scan input to its scan output
proc is_first_stage {inst} {
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set chained {}
set lengths {}
set broken {}
set traced 0
foreach {clock_port count first} [dict get $target chains] {
  for {set i $first} {$i < $first + $count} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "chain $i has no scan input"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
      set steps [scan_steps $net]
      if {[llength $steps] != 1} {
        lappend broken "chain $i has [llength $steps] next steps after $length flops"
        break
      }
      lassign [lindex $steps 0] kind object
      switch $kind {
        port {
          if {[$object getName] ne "scan_out\[$i\]"} {
            lappend broken "chain $i ends on [$object getName]"
          }
          set ended 1
        }
        block {
          set inner [string map {scan_in scan_out} [[$object getMTerm] getName]]
          set net [[[$object getInst] findITerm $inner] getNet]
        }
        flop {
          if {[dict exists $chained $object]} {
            lappend broken "chain $i meets [$object getName] a second time"
            break
          }
          dict set chained $object $i
          set domain [clock_port_of [$object findITerm CLK]]
          if {$domain ne $clock_port} {
            lappend broken "chain $i holds [$object getName] of clock port $domain"
          }
          incr length
          set last $object
          set net [[$object findITerm QN] getNet]
        }
      }
    }
    if {$last ne "" && [is_first_stage $last]} {
      lappend broken "chain $i ends on the synchronizer stage [$last getName]"
    }
    incr traced
    if {$length > 0} {
      dict lappend lengths $clock_port $length
    }
  }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
result [expr {$traced > 0 && [llength $broken] == 0}] scan/chains \
  "$traced chains traced, [llength $broken] faults [lrange $broken 0 3]"
result [expr {$unchained == 0}] scan/coverage "$unchained scan flops on no chain"
dict for {clock_port counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  result [expr {$longest <= 1.05 * $shortest}] scan/balance \
    "chains of $clock_port hold $shortest to $longest flops"
}

# Report the verdict
if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
