# Stage reports

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(STAGE_DB)]
load_design $stage.odb $stage.sdc
set reports $::env(REPORTS_DIR)

# Write the stage's design for the early sign-off run and the picture
write_def $::env(RESULTS_DIR)/$stage.def
report_design_area

# Estimate or extract the wires as far as the stage has them
# Until routing, clock wires are priced as M5, as the tree builder priced them.
set_wire_rc -clock -layer M5
if {[string match 5_1_grt* $stage]} {
  read_guides $::env(RESULTS_DIR)/route.guide
  estimate_parasitics -global_routing
} elseif {[string match 5_route* $stage] || [string match 6_* $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# Time setup at the slow corner and hold at the fast one
puts "$stage setup worst slack (ps)"
report_worst_slack -max -digits 1
puts "$stage setup total negative slack (ps)"
report_tns -max -digits 1
puts "$stage hold worst slack (ps)"
report_worst_slack -min -digits 1
puts "$stage hold total negative slack (ps)"
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/${stage}_hold.rpt
report_failing_paths -format tsv -slack_max 0 -file $reports/${stage}_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt

# Report the clock trees
source [file join [file dirname [info script]] clock_report.tcl]
