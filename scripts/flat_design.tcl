# Flat design of the top and its slices

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_folder $::env(FLAT_TOP_DIR)
set slice_folder $::env(FLAT_SLICE_DIR)
set top_netlist $top_folder/rdc_top.v
set top_spef $top_folder/rdc_top.spef
set slice_netlist $slice_folder/rdc_slice.v
set slice_spef $slice_folder/rdc_slice_$corner.spef
set reports $::env(FLAT_REPORTS)
file mkdir $reports

set failures 0
proc result {ok name text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

# Check that every input is there
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
set missing {}
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef {*}$libraries] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL inputs/$corner/$mode: missing [join $missing {, }]"
  exit 1
}
set top_source [string trim [read [set note [open $top_folder/source.txt]]]]
close $note
puts "flat design: top from $top_source"
puts "flat design: slice from $slice_netlist and $slice_spef"

# Read the corner's cells and memories
# The slice's own timing model is never read, since its netlist stands in its place.
foreach library $libraries {
  read_liberty $library
}

# Link the top with the slice's netlist under every instance
read_verilog $top_netlist
read_verilog $slice_netlist
link_design rdc_top
set slices [get_cells -hierarchical -filter "ref_name == rdc_slice"]
set empty {}
foreach slice $slices {
  if {[llength [get_cells -quiet [get_full_name $slice]/*]] == 0} {
    lappend empty [get_full_name $slice]
  }
}
if {[llength $slices] == 0 || [llength $empty]} {
  puts "FAIL inputs/$corner/$mode: [llength $slices] slice instances, without cells [join $empty {, }]"
  exit 1
}
puts "flat design: [llength $slices] slices linked, [llength [get_cells -hierarchical *]] instances"

# Apply the mode's constraints on the built tree
# Hide the slices' registers from all_registers while the constraints are read. Port
# delays count from the mean clock arrival at the registers that it returns, and the
# top's own timing and sign-off see each slice as a block. Flat, the slices' registers
# would move that mean away from the one that sign-off uses.
set slice_names {}
foreach slice $slices {
  dict set slice_names [get_full_name $slice] 1
}
rename all_registers flat_all_registers
proc all_registers {args} {
  set kept {}
  foreach object [flat_all_registers {*}$args] {
    set name [get_full_name $object]
    set owner [string range $name 0 [expr {[string first / $name] - 1}]]
    if {![dict exists $::slice_names $owner]} {
      lappend kept $object
    }
  }
  return $kept
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)
rename all_registers {}
rename flat_all_registers all_registers

# Read the top's parasitics, then the slice's at each instance
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
puts "flat design: parasitics of the top and [llength $slices] slices read"

# Check that every driver with a load has parasitics
# A driver alone on its net (an unused port bit, an unread memory output, a free
# carry output) has no wire and is left out. Any other pin on the net, a module
# port included, counts as a load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set loadless 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set others 0
  if {$net ne ""} {
    set others [llength [get_pins -quiet -of_objects $net]]
    if {[get_pins -quiet $name] ne ""} {
      incr others -1
    }
  }
  if {$others > 0} {
    lappend bare $name
  } else {
    incr loadless
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  result 0 parasitics/$corner/$mode "annotation report not understood"
} else {
  set text "$unannotated drivers without parasitics, $loadless of them without a load, [llength $bare] with one"
  if {[llength $bare]} {
    append text " ([join [lrange $bare 0 3] {, }])"
  }
  result [expr {[llength $bare] == 0}] parasitics/$corner/$mode $text
}
