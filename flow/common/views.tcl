# Partition views

source $::env(SCRIPTS_DIR)/load.tcl

# Drop the driving cells from the stage's SDC
# A driving cell on the clock port would count into every arc of the timing model.
set stage $::env(VIEW_STAGE)
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set target [open $::env(RESULTS_DIR)/views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

# Load the stage with the one corner of this session
# A routed stage is extracted and timed on its built tree, so the model's arcs carry
# the slice's own clock insertion. A placed one has ideal clocks and estimated wires.
load_design $stage.odb views.sdc
set corner $::env(CORNERS)
if {[string match 6_* $stage]} {
  # Extraction reaches the timer only through a SPEF, which is also a hand-off view
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef
  write_spef $spef
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the corner's timing model, and the abstract and netlist once
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
}
puts "views: $corner view of $stage written"
