# Partial blockage release

# Drop the density limits before legalization
# They only guide global placement. The legalizer counts the taps beneath them as
# cells under a blockage and stops.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "released $released partial blockages"
