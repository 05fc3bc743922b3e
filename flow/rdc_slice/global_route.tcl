# Slice global route settings

# Keep a fifth of the slew and load limits in hand
# Detailed routing lengthened some nets of the reorder buffer's fields past the slew
# limit on the first routed layout, after a repair that had used the whole limit.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# Load the repairs' settings
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
