# Synthesis of one level

# Read the words
array set option {threads 4 blackbox {} box_lib {}}
foreach word $argv {
    set at [string first = $word]
    if {$at < 1} { error "synthesis.tcl: expected key=value, got $word" }
    set option([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {top out sdc dont_use files} {
    if {![info exists option($key)]} { error "synthesis.tcl: $key= is missing" }
}
set out $option(out)
puts "synthesis: $option(top) into $out"

# Read the slow corner, LVT first for its units
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} { set flow_home $::env(FLOW_HOME) }
set kit $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$libraries

# Read the memories and the hardened slice last
set macros {}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
    lappend macros $kit/$memory.lib
}
if {$option(box_lib) ne ""} { lappend macros $option(box_lib) }
read_liberty {*}$macros

# Keep banned cells out
set handle [open $option(dont_use)]
set banned [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
if {[llength $banned] < 100} { error "synthesis.tcl: $option(dont_use) lists only [llength $banned] cells" }
set_dont_use -quiet $banned
puts "synthesis: [llength $banned] cells and patterns kept out"

# Keep registers as written
set_thread_count $option(threads)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Rebuild written-out searches as trees
# The loops that find a free line or the next refill are written link by link, and without this they stay chains of
# 256 gates that miss the clock by a whole period.
set_design_rules -rebuild {choices searches chains}

# Read the design
set handle [open $option(files)]
set sources [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
if {$option(blackbox) ne ""} {
    read_rtl -top $option(top) -blackbox $option(blackbox) {*}$sources
} else {
    read_rtl -top $option(top) {*}$sources
}
read_sdc -read_dir /opt/signoff $option(sdc)

# Synthesize
synthesize
write_netlist $out/synth.v

# Report results and paths
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt

# Count cells by kind and Vt
set counts [dict create total 0 sequential 0 clock_gates 0 macros 0 LVT 0 SLVT 0 RVT 0 other 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set size [get_property $cell area]
    if {$size eq ""} { set size 0.0 }
    if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    set area [expr {$area + $size}]
    dict incr counts total
    switch -glob -- $master {
        ICG* { dict incr counts clock_gates }
        DFF* - SDF* - DHL* - DLL* { dict incr counts sequential }
    }
    switch -glob -- $master {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        default { dict incr counts other }
    }
}
set total [dict get $counts total]
set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
set handle [open $out/cells.txt w]
puts $handle "level $option(top)"
puts $handle "standard_cells $total"
puts $handle "sequential [dict get $counts sequential]"
puts $handle "clock_gates [dict get $counts clock_gates]"
puts $handle "macros [dict get $counts macros]"
puts $handle "lvt [dict get $counts LVT]"
puts $handle "slvt [dict get $counts SLVT]"
puts $handle "rvt [dict get $counts RVT]"
puts $handle [format "slvt_share_pct %.1f" $share]
puts $handle [format "cell_area_um2 %.1f" $area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $handle [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $handle
puts "synthesis: $total standard cells, [dict get $counts sequential] registers, [format %.1f $share]% SLVT"
