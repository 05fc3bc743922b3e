# Clock tree preparation

# Price the clock wires as M5, the layer that the trees are routed on
set_wire_rc -clock -layer M5

# Build the trees from strong buffers
# Small buffers in the middle of the tree cost insertion that the budget can't spare.
set_cts_config -buf_list $::env(CTS_BUF_LIST)

# Take the memories' clock pins off the clock nets
# The tree builder would give the memories a tree of their own, clocked apart from
# the registers. The pins go back on the register tree once it is built.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK" && [string match fake* [$master getName]]} {
        lappend ::memory_clock_pins [list $iterm [$net getName]]
      }
    }
  }
}
foreach pair $::memory_clock_pins {
  [lindex $pair 0] disconnect
}
puts "clock preparation: [llength $::memory_clock_pins] memory clock pins taken off their clock nets"
