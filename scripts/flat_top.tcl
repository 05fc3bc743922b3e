# Top netlist and parasitics for flat timing

set database $::env(FLAT_TOP_DATABASE)
set folder $::env(FLAT_TOP_OUTPUT)
if {![file isfile $database]} {
  error "flat top: no database $database"
}
file mkdir $folder
read_db $database
set block [ord::get_db_block]
puts "flat top: read $database, [llength [$block getInsts]] instances"

# Write the netlist without cells that have no signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/rdc_top.v
puts "flat top: netlist written, less [llength $physical] physical masters"

# Count the signal nets that carry routed metal
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# Extract a routed top, else estimate its wires from the global routes
# A global-routed top is estimated at the slow corner's pin loads, with clock wires
# priced on M5 as the tree builder priced them.
if {$routed > 0} {
  puts "flat top: extracting $routed routed nets"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/rdc_top.spef
  set source extracted
} else {
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  puts "flat top: no routed metal, estimating from the global routes"
  estimate_parasitics -global_routing -spef_file $folder/rdc_top.spef
  set source "estimated from global routes"
}
if {![file isfile $folder/rdc_top.spef]} {
  error "flat top: no parasitics written"
}

set note [open $folder/source.txt w]
puts $note "$database, $source"
close $note
puts "flat top: parasitics $source"
