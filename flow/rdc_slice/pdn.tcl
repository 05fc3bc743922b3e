# Slice power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M5, the slice's top layer
# The straps are the slice's supply pins, which the top's mesh reaches from above.
# At a pitch of 10.8 um each rail runs at most 5.4 um to a strap, or up to 10 um where
# a macro cuts its row, and a strap pair takes about 12 of the 225 M5 tracks in a pitch.
# A pitch of 5.4 um left detailed routing without convergence.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch $::env(STRAP_PITCH) \
  -offset $::env(STRAP_OFFSET) -extend_to_boundary

# Add a pair beside each macro whose rows' ends lie beyond half a pitch from a strap
# With the regular pitch alone, rows beside the register files ran up to 10 um from
# their last strap, and the clock buffers of a register file at such a row end saw the
# slice's worst drop.
source $::env(SLICE_FLOW)/side_straps.tcl
foreach pair [side_strap_offsets] {
  lassign $pair offset south north
  puts [format "pdn: side strap pair at %.3f um from the core's west edge, from %.3f to %.3f um" \
    $offset $south $north]
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch $::env(STRAP_PITCH) \
    -offset [expr {$offset + 0.108}] -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Tie each memory's M4 rails to the straps that cross it
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch $memories [$master getName]] < 0} {
    lappend memories [$master getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
