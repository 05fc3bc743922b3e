# Hold repair cells by class

proc fail {text} {
  puts "FAIL hold cells: $text"
  exit 1
}

# Read the database
set database $::env(HOLD_CELLS_DATABASE)
if {![file isfile $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set design [$block getName]
set units [$block getDbUnitsPerMicron]
set output [file join $::env(HOLD_CELLS_OUTPUT) $design]
file mkdir $output
puts "hold cells: $design from $database"

# Find the hold repair's cells
# The repair names every cell that it inserts hold<N>, in the tree's repair after
# clock tree synthesis, after global routing and on the routed wires alike. Its
# resizing leaves no name, but the kit's delay cells are freed for the hold repair
# alone, so a delay cell under another name is a cell that the repair resized.
proc area_of {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}
}
set hold {}
set strange {}
set resized {}
set logic_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
    set logic_area [expr {$logic_area + [area_of $inst]}]
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {[string match HB* $master]} {
      dict set hold $inst delay
    } elseif {[string match BUF* $master]} {
      dict set hold $inst buffer
    } else {
      lappend strange "[$inst getName] ($master)"
    }
  } elseif {[string match HB* $master]} {
    regsub {[0-9]+$} [$inst getName] N pattern
    dict lappend resized $pattern $inst
  }
}
if {[llength $strange]} {
  fail "hold repair names on cells that are neither buffers nor delay cells: [join [lrange $strange 0 4] {, }]"
}
if {[dict size $hold] == 0} {
  fail "no hold repair cell (hold<N>) in $database"
}
puts "hold cells: [dict size $hold] hold repair cells among $logic_cells logic cells"
dict for {pattern cells} $resized {
  puts "hold cells: [llength $cells] delay cells named $pattern, resized by the hold repair"
}

# Read the libraries of both corners, leaving out the design's own timing views
foreach corner {slow fast} {
  set variable HOLD_CELLS_[string toupper $corner]_LIBS
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    fail "no libraries in $variable"
  }
}
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(HOLD_CELLS_[string toupper $corner]_LIBS) {
    if {[string match ${design}_* [file tail $library]]} {
      continue
    }
    if {![file isfile $library]} {
      fail "no library $library"
    }
    read_liberty -corner $corner $library
  }
}

# Read the constraints and each corner's parasitics from beside the database
set constraints [file rootname $database].sdc
if {[info exists ::env(HOLD_CELLS_SDC)] && $::env(HOLD_CELLS_SDC) ne ""} {
  set constraints $::env(HOLD_CELLS_SDC)
}
if {![file isfile $constraints]} {
  fail "no constraints $constraints"
}
read_sdc $constraints
foreach corner {slow fast} {
  set spef [file join [file dirname $database] ${design}_$corner.spef]
  if {![file isfile $spef]} {
    set spef [file rootname $database].spef
  }
  if {![file isfile $spef]} {
    fail "no parasitics for the $corner corner beside $database"
  }
  read_spef -corner $corner $spef
  puts "hold cells: $corner corner timed on $spef"
}

# Set the activity, since no activity file is read
set activity 0.1
set_power_activity -input -activity $activity

# Sort the cells by what they are
proc master_of {inst} {
  [$inst getMaster] getName
}
proc passes_signal {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]
}
proc is_register {inst} {
  regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [master_of $inst]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Name the kind of a load pin that a chain reaches
proc end_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match fake* $name] ? "memory" : "slice"}]
  }
  if {[string match SDF* $name] && $pin eq "SI"} {
    return scan
  }
  if {[is_register $inst]} {
    return [expr {$pin eq "D" ? "data" : "register pin $pin"}]
  }
  if {[string match ICG* $name]} {
    return [expr {$pin eq "ENA" ? "enable" : "clock gate pin $pin"}]
  }
  return logic
}

# Name the kind of a timing path's start or end pin
proc timing_kind {pin side} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[string match fake* [$master getName]] ? "memory" : "slice"}]
  }
  if {$side eq "end"} {
    return [end_kind [$inst findITerm [$pin port_name]]]
  }
  if {[is_register $inst]} {
    return register
  }
  return "[master_of $inst] [$pin port_name]"
}

# Gather each chain from its first cell
# A chain is a run of hold cells that drive one another, directly or through other
# buffers, such as those that later repairs put between them. It starts at a hold
# cell with no hold cell upstream. Loads are followed through every buffer, delay
# cell and inverter to the pins where the chain ends.
proc upstream_hold {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[input_of $inst] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[dict exists $::hold $inst]} {
      return 1
    }
    if {![passes_signal $inst]} {
      return 0
    }
  }
  return 0
}
set chains {}
set member {}
foreach inst [dict keys $hold] {
  if {[upstream_hold $inst]} {
    continue
  }
  set cells [list $inst]
  set ends {}
  set seen [dict create $inst 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    set net [[output_of $cell] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $seen $load]} {
        continue
      }
      if {[dict exists $hold $load]} {
        dict set seen $load 1
        lappend cells $load
        lappend queue $load
      } elseif {[passes_signal $load]} {
        dict set seen $load 1
        lappend queue $load
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  foreach cell $cells {
    if {[dict exists $member $cell]} {
      fail "hold cell [$cell getName] lies on two chains"
    }
    dict set member $cell [llength $chains]
  }
  lappend chains [dict create first $inst cells $cells ends $ends]
}
set lost [expr {[dict size $hold] - [dict size $member]}]
if {$lost > 0} {
  fail "$lost hold cells belong to no chain"
}
puts "hold cells: [llength $chains] chains traced"

# Classify each chain by the worst hold path through it
# A chain that ends in logic takes the endpoint of the worst hold path through that
# logic pin. Ports come first, since their hold comes from the port's own budget.
set classes {scan memory slice_input slice_output register port other}
set labels {scan "scan shift" memory "memory inputs" slice_input "slice inputs" slice_output "slice outputs" \
  register "register to register" port ports other other}
set endpoints {}
set mixed 0
set reasons {}
set index 0
foreach chain $chains {
  set path [lindex [find_timing_paths -through [sta::db_to_sta_pin [input_of [dict get $chain first]]] \
    -path_delay min -group_path_count 1] 0]
  set start unconstrained
  if {$path ne ""} {
    set start [timing_kind [get_property $path startpoint] start]
  }
  set kinds {}
  set pins {}
  foreach end [dict get $chain ends] {
    lassign $end type object
    if {$type eq "port"} {
      dict set kinds port 1
      set port [get_ports -quiet $object]
      if {$port eq ""} {
        fail "no timing port for $object"
      }
      dict set pins $object $port
      continue
    }
    set pin [sta::db_to_sta_pin $object]
    set kind [end_kind $object]
    if {$kind eq "logic"} {
      set through [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
      if {$through eq ""} {
        dict set kinds unconstrained 1
        continue
      }
      set pin [get_property $through endpoint]
      set kind [timing_kind $pin end]
    }
    dict set kinds $kind 1
    dict set pins [get_full_name $pin] $pin
  }
  set functional [expr {[dict exists $kinds data] || [dict exists $kinds enable]}]
  if {$start eq "port" || [dict exists $kinds port]} {
    set class port
  } elseif {[dict exists $kinds scan]} {
    set class scan
  } elseif {[dict exists $kinds memory]} {
    set class memory
  } elseif {[dict exists $kinds slice]} {
    set class slice_input
  } elseif {$functional && $start eq "register"} {
    set class register
  } elseif {$functional && $start eq "slice"} {
    set class slice_output
  } else {
    set class other
    dict incr reasons "from $start to [join [lsort [dict keys $kinds]] {, }]"
  }
  set main 0
  foreach kind {scan memory slice port} {
    incr main [dict exists $kinds $kind]
  }
  if {$main + $functional > 1} {
    incr mixed
  }
  dict for {name pin} $pins {
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name [dict create pin $pin class $class]
    }
  }
  dict set chain class $class
  dict set chain start $start
  dict set chain kinds [lsort [dict keys $kinds]]
  dict set chain endpoints [dict keys $pins]
  lset chains $index $chain
  incr index
}
puts "hold cells: chains classified, $mixed reach endpoints of more than one kind"

# Time each repaired endpoint at both corners
# Skew is the capture clock's arrival less the launch clock's after pessimism
# removal, so that a late capture clock counts positive. The timer's own clock skew
# holds the clock uncertainty too, which is taken from a report of each clock's worst
# hold path and taken off. The hold requirement is the library's hold time.
proc hold_uncertainty {clock corner} {
  if {![dict exists $::uncertainties $clock $corner]} {
    sta::with_output_to_variable text {
      report_checks -path_delay min -scenes $corner -format full_clock -path_group $clock -digits 3
    }
    set value 0.0
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value
    dict set ::uncertainties $clock $corner $value
  }
  dict get $::uncertainties $clock $corner
}
set uncertainties {}
proc worst_hold {pin corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  set clock [get_property [get_property $path endpoint_clock] name]
  list [get_property $path slack] [expr {-[$path clk_skew] * 1e12 - [hold_uncertainty $clock $corner]}] \
    [expr {[$path margin] * 1e12}]
}
set file [open $output/endpoints.csv w]
puts $file "endpoint,class,slow_slack_ps,slow_skew_ps,slow_hold_ps,fast_slack_ps,fast_skew_ps,fast_hold_ps"
dict for {name entry} $endpoints {
  set row [list $name [dict get $entry class]]
  set worst ""
  foreach corner {slow fast} {
    set timing [worst_hold [dict get $entry pin] $corner]
    if {[llength $timing] == 0} {
      lappend row "" "" ""
      continue
    }
    lassign $timing slack skew margin
    lappend row [format %.1f $slack] [format %.1f $skew] [format %.1f $margin]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $corner $skew $margin]
    }
  }
  dict set endpoints $name worst $worst
  puts $file [join $row ,]
}
close $file
puts "hold cells: [dict size $endpoints] repaired endpoints timed"

# Read each hold cell's power at both corners
# The power report takes every cell in one call, since a call for each cell times
# the whole design again.
set instances {}
foreach inst [dict keys $hold] {
  lappend instances [sta::db_to_sta_inst $inst]
}
foreach corner {slow fast} {
  sta::with_output_to_variable text {
    report_power -instances $instances -corner $corner -digits 4
  }
  set found 0
  foreach row [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(hold[0-9]+)\s*$} $row -> internal switching leakage total name]} {
      dict set power $name $corner [list $leakage $total]
      incr found
    }
  }
  if {$found != [dict size $hold]} {
    fail "the power report at the $corner corner names $found of [dict size $hold] hold cells"
  }
}
puts "hold cells: power of every hold cell read"

# Add up each class
set keys {chains cells buffer delay area slow_leakage fast_leakage slow_total fast_total}
foreach class [concat $classes total] {
  foreach key $keys {
    dict set totals $class $key 0
  }
}
proc add {class key value} {
  foreach name [list $class total] {
    dict set ::totals $name $key [expr {[dict get $::totals $name $key] + $value}]
  }
}
set file [open $output/chains.csv w]
puts $file "first_cell,class,cells,buffers,delay_cells,area_um2,start,end_kinds,endpoints"
foreach chain $chains {
  set class [dict get $chain class]
  set count 0
  set delays 0
  set area 0.0
  foreach cell [dict get $chain cells] {
    incr count
    incr delays [expr {[dict get $hold $cell] eq "delay"}]
    set area [expr {$area + [area_of $cell]}]
    foreach corner {slow fast} {
      lassign [dict get $power [$cell getName] $corner] leakage total
      add $class ${corner}_leakage $leakage
      add $class ${corner}_total $total
    }
  }
  add $class chains 1
  add $class cells $count
  add $class buffer [expr {$count - $delays}]
  add $class delay $delays
  add $class area $area
  puts $file [join [list [[dict get $chain first] getName] $class $count [expr {$count - $delays}] $delays \
    [format %.4f $area] [dict get $chain start] [join [dict get $chain kinds] " "] \
    [join [dict get $chain endpoints] " "]] ,]
}
close $file

# Report the classes
set report [open $output/summary.txt w]
proc line {text} {
  puts $::report $text
  puts "hold cells: $text"
}
line "$design from $database"
line "[dict size $hold] hold cells in [llength $chains] chains, among $logic_cells logic cells of [format %.1f $logic_area] um2"
line "power at activity $activity on the inputs (no activity file), leakage in nW, total in uW"
line ""
set format "%-22s %7s %7s %8s %8s %9s %9s %9s %9s %9s"
line [format $format class chains cells buffers "delay" "area um2" "leak slow" "leak fast" "tot slow" "tot fast"]
set format "%-22s %7d %7d %8d %8d %9.2f %9.1f %9.1f %9.2f %9.2f"
foreach class [concat $classes total] {
  set label [expr {$class eq "total" ? "total" : [dict get $labels $class]}]
  set entry [dict get $totals $class]
  if {[string match slice_* $class] && [dict get $entry chains] == 0} {
    continue
  }
  line [format $format $label [dict get $entry chains] [dict get $entry cells] [dict get $entry buffer] \
    [dict get $entry delay] [dict get $entry area] [expr {[dict get $entry slow_leakage] * 1e9}] \
    [expr {[dict get $entry fast_leakage] * 1e9}] [expr {[dict get $entry slow_total] * 1e6}] \
    [expr {[dict get $entry fast_total] * 1e6}]]
}
line [format "hold cells take %.1f%% of the logic cells and %.1f%% of their area" \
  [expr {100.0 * [dict get $totals total cells] / $logic_cells}] \
  [expr {100.0 * [dict get $totals total area] / $logic_area}]]
dict for {pattern cells} $resized {
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [area_of $cell]}]
  }
  line [format "also %d delay cells named %s (%.2f um2), resized by the hold repair and not counted above" \
    [llength $cells] $pattern $area]
}
if {[dict size $reasons]} {
  line ""
  line "chains of class other"
  foreach {reason count} [lsort -stride 2 -index 1 -integer -decreasing $reasons] {
    line [format "  %6d %s" $count $reason]
  }
}

# Report the hold slack of the repaired endpoints
# Each endpoint counts once, in the class of the first chain that reaches it, at the
# corner where its slack is least.
set bins {0 5 10 20 50}
line ""
line "worst hold slack of the repaired endpoints, ps, at either corner"
set header [format "%-22s %9s" class endpoints]
append header [format " %7s" "<0"]
set low 0
foreach bin [lrange $bins 1 end] {
  append header [format " %7s" "$low-$bin"]
  set low $bin
}
append header [format " %7s %7s %9s %9s %8s" ">=$low" "fast" "mean ps" "skew ps" "hold ps"]
line $header
foreach class $classes {
  set counts [lrepeat [expr {[llength $bins] + 1}] 0]
  set total 0
  set fast 0
  set slack_sum 0.0
  set skew_sum 0.0
  set margin_sum 0.0
  dict for {name entry} $endpoints {
    if {[dict get $entry class] ne $class || [llength [dict get $entry worst]] == 0} {
      continue
    }
    lassign [dict get $entry worst] slack corner skew margin
    set position 0
    while {$position < [llength $bins] && $slack >= [lindex $bins $position]} {
      incr position
    }
    lset counts $position [expr {[lindex $counts $position] + 1}]
    incr total
    incr fast [expr {$corner eq "fast"}]
    set slack_sum [expr {$slack_sum + $slack}]
    set skew_sum [expr {$skew_sum + $skew}]
    set margin_sum [expr {$margin_sum + $margin}]
  }
  if {$total == 0} {
    continue
  }
  set text [format "%-22s %9d" [dict get $labels $class] $total]
  foreach count $counts {
    append text [format " %7d" $count]
  }
  # A port's launch clock is the constraint's reference, so its skew is left out
  set skew [expr {$class eq "port" ? "-" : [format %.1f [expr {$skew_sum / $total}]]}]
  append text [format " %7d %9.1f %9s %8.1f" $fast [expr {$slack_sum / $total}] $skew [expr {$margin_sum / $total}]]
  line $text
}

# Measure the scan links
# Each scan input is traced back through buffers, delay cells and inverters to the
# scan flop that drives it. A link's two flops hang on the same leaf when their clock
# pins share one net.
set links [open $output/scan_links.csv w]
puts $links "from,to,same_leaf,hold_cells,delay_cells,distance_um,slow_slack_ps,slow_skew_ps,fast_slack_ps,fast_skew_ps"
set groups {}
set leaves {}
set heads 0
set untimed 0
foreach inst [$block getInsts] {
  if {![string match SDF* [master_of $inst]]} {
    continue
  }
  dict set leaves [[$inst findITerm CLK] getNet] 1
  set net [[$inst findITerm SI] getNet]
  set count 0
  set delays 0
  set driver ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![passes_signal [$driver getInst]]} {
      break
    }
    if {[dict exists $hold [$driver getInst]]} {
      incr count
      incr delays [expr {[dict get $hold [$driver getInst]] eq "delay"}]
    }
    set net [[input_of [$driver getInst]] getNet]
  }
  if {$driver eq "" || ![string match SDF* [master_of [$driver getInst]]]} {
    incr heads
    continue
  }
  set from [$driver getInst]
  set same [expr {[[$from findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
  set a [[$from findITerm CLK] getBBox]
  set b [[$inst findITerm CLK] getBBox]
  set distance [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($units)}]
  set row [list [$from getName] [$inst getName] $same $count $delays [format %.1f $distance]]
  set timing {}
  foreach corner {slow fast} {
    set values [worst_hold [sta::db_to_sta_pin [$inst findITerm SI]] $corner]
    if {[llength $values] == 0} {
      break
    }
    lassign $values slack skew margin
    lappend row [format %.1f $slack] [format %.1f $skew]
    dict set timing $corner [list $slack $skew]
  }
  if {[dict size $timing] < 2} {
    incr untimed
    continue
  }
  puts $links [join $row ,]
  set group [expr {$same ? "same leaf" : "different leaves"}]
  dict lappend groups $group [list $count $delays $distance {*}[dict get $timing slow] {*}[dict get $timing fast]]
}
close $links
if {[dict size $groups]} {
  line ""
  line "scan links from flop to flop by clock leaf, means in ps and um"
  set format "%-17s %7s %9s %10s %9s %9s %9s %10s %9s"
  line [format $format "" links repaired "hold cells" "delay" "skew slow" "skew fast" "slack fast" "mean um"]
  set format "%-17s %7d %9d %10d %9d %9.1f %9.1f %10.1f %9.1f"
  foreach group {"same leaf" "different leaves"} {
    if {![dict exists $groups $group]} {
      continue
    }
    set rows [dict get $groups $group]
    set repaired 0
    set cells 0
    set delays 0
    set slow 0.0
    set fast 0.0
    set slack 0.0
    set distance 0.0
    foreach row $rows {
      lassign $row count delay length slow_slack slow_skew fast_slack fast_skew
      incr repaired [expr {$count > 0}]
      incr cells $count
      incr delays $delay
      set slow [expr {$slow + $slow_skew}]
      set fast [expr {$fast + $fast_skew}]
      set slack [expr {$slack + $fast_slack}]
      set distance [expr {$distance + $length}]
    }
    set total [llength $rows]
    line [format $format $group $total $repaired $cells $delays [expr {$slow / $total}] [expr {$fast / $total}] \
      [expr {$slack / $total}] [expr {$distance / $total}]]
  }

  # Bound the links that a chain stitched leaf by leaf would take across leaves
  set crossing 0
  set staying 0
  if {[dict exists $groups "different leaves"]} {
    set crossing [llength [dict get $groups "different leaves"]]
  }
  if {[dict exists $groups "same leaf"]} {
    set staying [llength [dict get $groups "same leaf"]]
  }
  line [format "%d scan flops on %d clock leaves in %d chains" [expr {$crossing + $staying + $heads}] \
    [dict size $leaves] $heads]
  line [format "stitched leaf by leaf, at most %d links would cross leaves, against %d now" \
    [expr {[dict size $leaves] + $heads - 1}] $crossing]
  if {$untimed > 0} {
    line "$untimed scan links without a hold path are left out"
  }

  # Count the links and their hold cells by skew at the fast corner
  set edges {0 5 10 15 20 30}
  line ""
  line "scan links by skew at the fast corner"
  line [format "%-12s %7s %9s %10s %11s" "skew ps" links repaired "hold cells" "cells/link"]
  set buckets {}
  dict for {group rows} $groups {
    foreach row $rows {
      lassign $row count delay length slow_slack slow_skew fast_slack fast_skew
      set position 0
      while {$position < [llength $edges] && $fast_skew >= [lindex $edges $position]} {
        incr position
      }
      dict update buckets $position bucket {
        if {![info exists bucket]} {
          set bucket {0 0 0}
        }
        lassign $bucket total repaired cells
        set bucket [list [incr total] [expr {$repaired + ($count > 0)}] [expr {$cells + $count}]]
      }
    }
  }
  for {set position 0} {$position <= [llength $edges]} {incr position} {
    if {![dict exists $buckets $position]} {
      continue
    }
    lassign [dict get $buckets $position] total repaired cells
    if {$position == 0} {
      set range "<[lindex $edges 0]"
    } elseif {$position == [llength $edges]} {
      set range ">=[lindex $edges end]"
    } else {
      set range "[lindex $edges [expr {$position - 1}]] to [lindex $edges $position]"
    }
    line [format "%-12s %7d %9d %10d %11.2f" $range $total $repaired $cells [expr {double($cells) / $total}]]
  }
}
close $report

puts "PASS hold cells: [dict size $hold] hold cells in [llength $chains] chains of $design, tables in $output"
