# Completion broadcast placement

set block [ord::get_db_block]

# Find each column's span and the array's top from the slices in it
# Column k holds slices 2k and 2k+1, and its pair's broadcast register drives the
# completion pins on both slices' north edges.
set spans {}
set array_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rdc_slice"} {
    continue
  }
  if {![regexp {^slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "broadcast placement: no slice index in [$inst getName]"
  }
  set box [$inst getBBox]
  dict set spans [expr {$index / 2}] [list [$box xMin] [$box xMax]]
  set array_top [expr {max($array_top, [$box yMax])}]
}

# Pull each pair's registers into the north strip above its column
# The placer draws some of them towards the completion input register in the
# middle of the north edge, over the next column.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# Keep 2 um inside the span, since legalization may move a cell a few sites.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set moved 0
set found 0
foreach inst [$block getInsts] {
  if {![regexp {^completion_distribution\.pair_cpl_(data|slot|beat)\\?\[(\d+)\\?\]} [$inst getName] -> field bit]} {
    continue
  }
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr found
  set pair [expr {$bit / [dict get {data 256 slot 5 beat 1} $field]}]
  lassign [dict get $spans $pair] x0 x1
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], $x0 + $margin), $x1 - $margin - [$box getDX])}]
  set y [expr {max([$box yMin], $array_top + $row_height)}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
    incr moved
  }
}
if {$found == 0} {
  error "broadcast placement: no completion broadcast registers found"
}
puts "broadcast placement: moved $moved of $found broadcast registers above their columns"
