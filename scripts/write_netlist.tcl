# Netlist of a layout database

read_db $::env(NETLIST_DATABASE)

# Leave out cells without signal pins, such as taps, fill and decaps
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

write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances of $::env(NETLIST_DATABASE) less [llength $physical] physical masters"
