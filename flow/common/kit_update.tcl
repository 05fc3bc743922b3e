# Kit-update ECO

# Load the frozen routed database with the update's wire estimates
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {![grt::have_routes]} {
  error "kit update: the database holds no global routes"
}

# Read the banned cells
set file [open $::env(KIT_UPDATE_BANNED)]
set banned {}
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    dict set banned $name 1
  }
}
close $file
if {[dict size $banned] == 0} {
  error "kit update: the banned list $::env(KIT_UPDATE_BANNED) is empty"
}
puts "kit update: [dict size $banned] banned cells in $::env(KIT_UPDATE_BANNED)"

# The instances of banned cells
proc banned_insts {block banned} {
  set found {}
  foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# A cell on the don't-use list
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The cell that takes a banned cell's place
# A sequential SLVT cell becomes its LVT twin. A gate takes the smallest larger drive of
# its function and threshold voltage that is neither banned nor on the don't-use list.
proc replacement {master banned} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] && [get_lib_cells -quiet */$twin] ne ""} {
    set cell [lindex [get_lib_cells */$master] 0]
    if {[sta::equiv_cells $cell [lindex [get_lib_cells */$twin] 0]] && ![dict exists $banned $twin]} {
      return $twin
    }
  }
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> stem vt]} {
    return ""
  }
  set cell [lindex [get_lib_cells */$master] 0]
  set best ""
  set best_area 0.0
  foreach candidate [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$vt] {
    set name [get_name $candidate]
    set area [get_property $candidate area]
    if {[dict exists $banned $name] || [dont_use $name]} {
      continue
    }
    if {[sta::equiv_cells $cell $candidate] && ($best eq "" || $area < $best_area)} {
      set best $name
      set best_area $area
    }
  }
  return $best
}

# Replace every banned cell
# Synthesis and every repair of this flow keep the banned cells out, so none is
# expected. A banned cell with no replacement stops the ECO.
set replaced 0
foreach inst [banned_insts $block $banned] {
  set master [[$inst getMaster] getName]
  set twin [replacement $master $banned]
  if {$twin eq ""} {
    error "kit update: no cell can replace [$inst getName] ($master)"
  }
  replace_cell [$inst getName] $twin
  puts "kit update: [$inst getName] from $master to $twin"
  incr replaced
}
puts "kit update: $replaced banned cells replaced"

# Take out the fill cells, so that new and resized cells find room
# The flow fills the rows again after the routed slew repair.
remove_fillers

# Extract with the update's rules and give the parasitics to each corner
proc annotate {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
annotate 5_eco_before

# Note where every cell stands and what it is
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew, load, setup and hold at the raised capacitance
# Setup is mended by sizing, so that cells stay on their paths, and hold only where
# it misses. Threshold voltages are not swapped: the floorplan's swap put 17 slice
# registers on banned SLVT flops, past the don't-use list.
global_route -start_incremental
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(KIT_UPDATE_SETUP_MARGIN) -sequence {size swap} \
  -skip_cell_moves -skip_placing_again -verbose
repair_timing -hold -hold_margin $::env(KIT_UPDATE_HOLD_MARGIN) -hold_missed_only -max_buffer_percent 1 \
  -skip_cell_moves -skip_placing_again -verbose

# Legalize new and changed cells with every other cell held
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take up the wires of every net at a cell that is new, resized or moved
set changed {}
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr cells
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
puts "kit update: $cells cells new, resized or moved, [dict size $changed] nets at them, wires of $destroyed taken up"
global_route -end_incremental

# Route the changed nets and clear what the router leaves
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$::all_args
source [file join [file dirname [info script]] route_repair.tcl]

# Stop if any banned cell is left
set left [banned_insts $block $banned]
if {[llength $left]} {
  foreach inst [lrange $left 0 9] {
    puts "kit update: banned cell left: [$inst getName] ([[$inst getMaster] getName])"
  }
  error "kit update: [llength $left] banned cells left"
}
puts "kit update: no banned cell left"

# Report the repaired timing and save the database as the detailed route, unfilled,
# for the routed slew repair and the fill that follow
annotate 5_eco_after
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
