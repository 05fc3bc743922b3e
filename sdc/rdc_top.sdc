# Top constraints

source /opt/signoff/sdc.tcl

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "rdc_top.sdc: unknown mode $mode" }
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Core clock
set core_period [dict get {func 952.0 shift 10000.0} $mode]
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 29.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# APB clock
set apb_period 10000.0
create_clock -name apb_clk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 29.0 [get_clocks apb_clk]
set_clock_uncertainty -hold 8.0 [get_clocks apb_clk]

if {$tree_built} { set_propagated_clock [all_clocks] }

# Scan enable by mode
# Hold scan_en at 0 in func and at 1 in shift, so that each mode times only its own paths through the scan muxes and clock gates.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# Port drivers and loads
# Leave the clock ports undriven when timing views are written, because the view would count that driver into every arc.
if {[info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load -pin_load 5.0 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate typical-only memories
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}

# Port budgets by mode
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]
set core_share [expr {0.4 * $core_period}]
set apb_share [expr {0.4 * $apb_period}]
if {$mode eq "func"} {
    set host_budget 476.0
    set packet_budget 381.0
} else {
    set host_budget $core_share
    set packet_budget $core_share
}

# Host-side ports
set host_inputs [get_ports {db_valid db_data* fr_ready cpl_valid cpl_tag* cpl_data*}]
set host_outputs [get_ports {db_ready fr_valid fr_data* cpl_ready}]
set_input_delay {*}$core_outside -max $host_budget $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max $host_budget $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs

# Packet ports
set packet_inputs [get_ports {pr0_valid pr0_data* pr1_valid pr1_data* rsp0_ready rsp1_ready}]
set packet_outputs [get_ports {pr0_ready pr1_ready rsp0_valid rsp0_data* rsp1_valid rsp1_data*}]
set_input_delay {*}$core_outside -max $packet_budget $packet_inputs
set_input_delay {*}$core_outside -min 0.0 $packet_inputs
set_output_delay {*}$core_outside -max $packet_budget $packet_outputs
set_output_delay {*}$core_outside -min 0.0 $packet_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_share $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_share $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan enable
set_input_delay {*}$core_outside -max $core_share [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# Scan chains
# The last chain runs through the apb_clk registers, and every other chain through core_clk registers.
set chains [llength [get_ports {scan_in[*]}]]
set apb_chain [expr {$chains - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $core_share $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_share $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $apb_share [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0.0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max $apb_share [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0.0 [get_ports "scan_out\[$apb_chain\]"]

# Scan ports in func
# Drop the scan ports' setup paths in func: scan_en is held at 0 there, so every scan
# flop takes its D input and not scan_in, and the tester reads scan_out only in shift
# (see the integration notes). The paths run from each slice's chain ends to the die's
# west edge, up to 600 um, and are timed for setup in shift at its own period. Their
# hold stays timed in func, where it is the same as in shift, so that the layout's
# repairs, which work in func, pad these paths too.
if {$mode eq "func"} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Reset inputs
# Bound rst_n and apb_presetn to one core period from the pin and drop their hold checks: each is asserted
# asynchronously and enters only the first stage of its domain's reset synchronizer, so neither has a port budget.
set crossing_bound 952.0
set_max_delay -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] $crossing_bound
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# Crossings between core_clk and apb_clk
# Bound every path between the two clocks to one core period and drop its hold check: the clocks are asynchronous,
# every level enters a two-flop synchronizer, and each bus is loaded at least one core cycle before its request rises.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
