# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, M5 straps for the strips' cells, and the mesh on M8 and M9
# The slices keep M1 to M5 to themselves, and the top's signals cross them on M6 and
# M7, so M5 straps stand only outside the slices. The M8 pairs run east to west at a
# pitch of 10.8 um; where they cross a slice's M5 straps, via stacks feed it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 10.8 -offset 2.16

# Put the M8 pairs where each slice row draws its current
# Each slice's supply pins are its M5 straps, whole and as stubs at their ends, and the
# supply drop analysis feeds a slice through the middle and the ends of those pins. A
# pair therefore stands just inside each row's south and north edges and one across
# its middle, with the others at the pitch from the middle; the strips and the channel
# get pairs at the pitch from the rows' edge pairs. With the mesh at a plain pitch,
# the north row's south edge lay 9.4 um from its first pair and drew its supply
# through 9.4 um of each M5 strap, and its slices dropped 2.17% against the south
# row's 0.94%.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set row [list [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
    if {[lsearch -exact $rows $row] < 0} {
      lappend rows $row
    }
  }
}
set rows [lsort -real -index 0 $rows]
if {[llength $rows] == 0} {
  error "top power grid: no slice rows found"
}
set pitch 10.8
set width 1.6
set gap 1.0
set pair [expr {2 * $width + $gap}]
set inset 0.2
# Each pair is its south edge and the net of its south strap
set pairs {}
foreach row $rows {
  lassign $row y0 y1
  lappend pairs [list [expr {$y0 + $inset}] GROUND]
  lappend pairs [list [expr {$y1 - $inset - $pair}] POWER]
  set middle [expr {($y0 + $y1) / 2.0 - $pair / 2.0}]
  for {set k -20} {$k <= 20} {incr k} {
    set y [expr {$middle + $k * $pitch}]
    if {$y >= $y0 + $inset + $pair + 1.0 && $y + $pair <= $y1 - $inset - $pair - 1.0} {
      lappend pairs [list $y GROUND]
    }
  }
}
# The strips south and north of the rows, and the channels between them
set first [lindex $rows 0 0]
for {set y [expr {$first + $inset - $pitch}]} {$y >= $core_y0 + $inset} {set y [expr {$y - $pitch}]} {
  lappend pairs [list $y GROUND]
}
set last [lindex $rows end 1]
for {set y [expr {$last - $inset - $pair + $pitch}]} {$y + $pair <= $core_y1 - $inset} {set y [expr {$y + $pitch}]} {
  lappend pairs [list $y GROUND]
}
for {set i 1} {$i < [llength $rows]} {incr i} {
  set low [lindex $rows [expr {$i - 1}] 1]
  set high [lindex $rows $i 0]
  if {$high - $low >= $pair + 2.0} {
    lappend pairs [list [expr {($low + $high) / 2.0 - $pair / 2.0}] GROUND]
  }
}
foreach item [lsort -real -index 0 $pairs] {
  lassign $item y net
  puts [format "pdn: M8 pair from %.3f um, %s first" $y [string tolower $net]]
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $gap -pitch $pitch -number_of_straps 1 \
    -offset [format %.3f [expr {$y - $core_y0 + $width / 2.0}]] -starts_with $net
}

# M9 pairs every 10.8 um north to south, over the M8 pairs
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 keep to seven rows of cuts at a pitch of 0.078 um
# Stacks as tall as the 1.6 um M8 straps left M6 pads over the kit's 0.64 um maximum
# width, and their V6 cuts 34 nm apart, against 45 nm.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 7 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop each slice's M5 supply straps onto the M8 straps that cross it
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {rdc_slice} -halo {2 2 2 2}
add_pdn_connect -grid slices -layers {M5 M8} -max_rows 7 -cut_pitch {0.078 0.078}
