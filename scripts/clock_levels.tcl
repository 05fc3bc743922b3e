# Clock insertion and skew across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]

# Limits of the specification (ps)
set insertion_limit 650.0
set skew_limit 120.0

# Take late arrivals at the slow corner and early ones at the fast corner
set side [dict get {slow max fast min} $corner]
set property arrival_${side}_rise
set timing [dict get {max late min early} $side]

# Collect the clock pins of core_clk's registers and memories
set sinks [all_registers -clock core_clk -clock_pins]
set clocked {}
foreach pin [concat $sinks [all_registers -clock apb_clk -clock_pins]] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}

# Read the arrival at every sink, grouped by level and kind
proc part_of {pin} {
  set name [get_full_name $pin]
  set kind registers
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set kind memories
  }
  if {[regexp {^slice\[(\d+)\]\.slice_core/} $name -> index]} {
    return "slice $index $kind"
  }
  return "top $kind"
}
set parts {}
set unreached {}
foreach pin $sinks {
  set arrival [get_property $pin $property]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unreached [get_full_name $pin]
    continue
  }
  dict lappend parts [part_of $pin] $arrival
}

# Read the arrival at the first cells inside each slice's clock pin
set entries {}
foreach slice $slices {
  set inner [string map {[ \\[ ] \\]} [get_full_name $slice]]/clk
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $inner]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      set arrival [get_property $pin $property]
      if {[string is double -strict $arrival]} {
        dict lappend entries [regsub {^slice\[(\d+)\]\.slice_core$} [get_full_name $slice] {slice \1}] $arrival
      }
    }
  }
}

# Print the arrivals by part
proc spread {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [lindex $values end]
}
puts "clock levels: $timing arrivals of core_clk at the $corner corner (ps), derates included"
puts [format "  %-20s %7s %8s %8s %8s" part sinks first last spread]
set everything {}
foreach part [lsort -dictionary [dict keys $parts]] {
  set values [dict get $parts $part]
  lassign [spread $values] first last
  puts [format "  %-20s %7d %8.1f %8.1f %8.1f" $part [llength $values] $first $last [expr {$last - $first}]]
  lappend everything {*}$values
}
foreach slice [lsort -dictionary [dict keys $entries]] {
  lassign [spread [dict get $entries $slice]] first last
  puts [format "  %-20s %7d %8.1f %8.1f %8.1f" "$slice clock pin" [llength [dict get $entries $slice]] \
    $first $last [expr {$last - $first}]]
}

# Hold every sink to the limits
set text "[llength $everything] sinks timed, [llength $unreached] not reached, [llength $unclocked] on no clock"
foreach pin [lrange [concat $unreached $unclocked] 0 3] {
  append text " $pin"
}
result [expr {[llength $unreached] == 0 && [llength $unclocked] == 0 && [llength $everything] > 0}] \
  clock/sinks/$corner $text
result [expr {[dict size $entries] == [llength $slices]}] clock/slice_pins/$corner \
  "[dict size $entries] of [llength $slices] slice clock pins timed"
if {[llength $everything] > 0} {
  lassign [spread $everything] first last
  result [expr {$last <= $insertion_limit}] clock/insertion/$corner \
    [format "%s insertion %.1f to %.1f ps, the limit is %.0f ps" $timing $first $last $insertion_limit]
  result [expr {$last - $first <= $skew_limit}] clock/skew/$corner \
    [format "%s skew %.1f ps, the limit is %.0f ps" $timing [expr {$last - $first}] $skew_limit]
}

# Report the verdict
if {$failures > 0} {
  puts "clock levels: $failures checks failed at the $corner corner"
  exit 1
}
puts "clock levels: every check passed at the $corner corner"
