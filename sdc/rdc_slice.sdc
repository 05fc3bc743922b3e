# Slice constraints

source /opt/signoff/sdc.tcl

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "rdc_slice.sdc: unknown mode $mode" }
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Core clock
set core_period [dict get {func 952.0 shift 10000.0} $mode]
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 29.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
if {$tree_built} { set_propagated_clock [all_clocks] }

# Scan enable by mode
# Hold scan_en at 0 in func and at 1 in shift, so that each mode times only its own paths through the scan muxes and clock gates.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# Port drivers and loads
# Leave the clock port undriven when timing views are written, because the view would count that driver into every arc.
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
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Slice ports
# The top's side of every slice port takes 60% of the period, so the slice's registers see the rest.
set outside [at_mean_arrival core_clk]
set top_share [expr {0.6 * $core_period}]
set_input_delay {*}$outside -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $top_share [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
