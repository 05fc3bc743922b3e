# Placed design reports

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set reports $::env(REPORTS_DIR)

# Write the placed design for the early sign-off run and the picture
write_def $::env(RESULTS_DIR)/placed.def

# Report the area and utilization
report_design_area

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Time setup at the slow corner and hold at the fast one, on placed wires
estimate_parasitics -placement
puts "placed setup worst slack (ps)"
report_worst_slack -max -digits 1
puts "placed setup total negative slack (ps)"
report_tns -max -digits 1
puts "placed hold worst slack (ps)"
report_worst_slack -min -digits 1
puts "placed hold total negative slack (ps)"
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/placed_hold.rpt
report_failing_paths -format tsv -slack_max 0 -file $reports/placed_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt

# Estimate congestion with a trial global route, which is not saved
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt
