# Route ECO

# Load the routed database and route the nets beside its last faults again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
source [file join [file dirname [info script]] route_repair.tcl]

# Save it in place of the routed database
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
