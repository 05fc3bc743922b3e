# Routed timing repair

# Load the routed database and time it on extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {![grt::have_routes]} {
  error "routed timing repair: the database holds no global routes"
}

# Extract once and give the parasitics to each corner
# Extraction alone annotates one corner, and the other is then timed on pin loads only.
proc annotate {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_timing.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
annotate

# Note where every cell stands and what it is
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew, load, setup and hold on the extracted wires
# Estimates at global routing read worse than extraction, so these repairs are the
# first to see what the routed layout really misses. Setup is mended by sizing alone
# and hold only where it misses: buffers added here were legalized away from their
# paths, and their wires took back more than the repair had gained.
global_route -start_incremental
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -sequence {size swap vt_swap} \
  -skip_cell_moves -skip_placing_again -verbose
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only -max_buffer_percent 1 \
  -skip_cell_moves -skip_placing_again -verbose
detailed_placement
check_placement -verbose

# Take up the wires of every net at a cell that is new, resized or moved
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
puts "routed timing repair: [dict size $changed] nets at changed cells, wires of $destroyed taken up"
global_route -end_incremental

# Route the changed nets and clear what the router leaves
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$::all_args
source [file join [file dirname [info script]] route_repair.tcl]

# Report the repaired timing and save the database in place of the routed one
annotate
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
