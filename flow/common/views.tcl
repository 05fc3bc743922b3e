# Partition views

source $::env(SCRIPTS_DIR)/load.tcl

# Drop the driving cells from the placed SDC
# A driving cell on the clock port would count into every arc of the timing model.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set target [open $::env(RESULTS_DIR)/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

# Load the placed design with the one corner of this session
load_design 3_place.odb views.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the corner's timing model, and the abstract once
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
