# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan swap: no net on port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

# Collect the flops and check that each has a scan twin
# A scan flop has only QN and no asynchronous reset, so only DFFHQN and DFFLQN swap.
set flops {}
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      lappend refused "[$inst getName] ($master)"
    } else {
      lappend flops [list $inst $twin]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}
if {[llength $refused] > 0} {
  error "scan swap: [llength $refused] storage cells have no scan twin, such as\
    [lrange $refused 0 4]"
}

# Replace each flop by its twin under the same name, with SE on the scan enable
# The masters differ in their pins, so each instance is made anew and takes over
# the old one's placement group.
foreach pair $flops {
  lassign $pair inst twin
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $scan
  }
}
global_connect
puts "scan swap: [llength $flops] flops replaced by scan flops"
