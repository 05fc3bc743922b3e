# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]

# Name where a path starts or ends: a port, the top or one slice
proc place_of {object} {
  set name [get_full_name $object]
  if {[regexp {^slice\[(\d+)\]\.slice_core/} $name -> index]} {
    return "slice $index"
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

# Time setup at the slow corner and hold at the fast one
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
set label $check/$corner/$mode
set report $reports/${check}_${corner}_${mode}.rpt
report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_tns -digits 1 -$delay

# Find the worst slack of every path group
set worst ""
foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
    set worst $slack
  }
}
if {$worst eq ""} {
  result 0 $label "no timed path found"
  exit 1
}

# Collect the worst path of every endpoint that misses
set failing [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set total 0.0
set classes {}
foreach path $failing {
  set slack [get_property $path slack]
  set total [expr {$total + $slack}]
  set class "[place_of [get_property $path startpoint]] to [place_of [get_property $path endpoint]]"
  dict incr classes $class
}

# List the worst paths and where the misses lie
puts "flat timing: $check in $mode at the $corner corner, worst paths in $report"
foreach path [lrange $failing 0 9] {
  puts [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
dict for {class count} $classes {
  puts "  $count endpoints missing from $class"
}

# Report the worst path into and out of the slices
foreach direction {input output} {
  set boundary [get_pins -of_objects $slices -filter "direction == $direction && name != clk"]
  set path [lindex [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    result 0 $label "no timed path through the slices' ${direction}s"
    continue
  }
  puts [format "  worst path through a slice %s: %+.1f ps, %s -> %s" $direction [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
result [expr {$worst >= 0}] $label [format "worst slack %+.1f ps, %d endpoints missing, total %.1f ps" \
  $worst [llength $failing] $total]

# Report the verdict
if {$failures > 0} {
  puts "flat timing: $failures checks failed at the $corner corner in $mode"
  exit 1
}
puts "flat timing: every check passed at the $corner corner in $mode"
