# Clock tree report

# Collect the clock pins of registers, clock gates and blocks on the clock nets
set registers {}
set gates {}
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(SDF|DFF)} $name]} {
    lappend registers [$inst findITerm CLK]
  } elseif {[string match ICG* $name]} {
    lappend gates [$inst findITerm CLK]
  } elseif {[$master getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match clk* [$net getName]] && [$iterm isInputSignal]} {
        lappend blocks $iterm
      }
    }
  }
}

# Report the latest and earliest arrival at each kind, derates included
# Late arrivals are the slow corner's and early ones the fast corner's.
proc spread {iterms} {
  set late {}
  set early {}
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
      error "clock report: no timing pin $name"
    }
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max ne "" && $max < 1e20} {
      lappend late $max
    }
    if {$min ne "" && $min > -1e20} {
      lappend early $min
    }
  }
  if {[llength $late] == 0} {
    return "none timed"
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  format "late %.1f to %.1f (skew %.1f), early %.1f to %.1f (skew %.1f), %d pins" \
    [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
    [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}] [llength $late]
}
puts "clock report: registers [spread $registers]"
puts "clock report: clock gates [spread $gates]"
puts "clock report: blocks [spread $blocks]"
report_clock_skew -digits 1
