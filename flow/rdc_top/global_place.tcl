# Top steps after global placement

# Move the completion broadcast registers above their columns
source [file join [file dirname [info script]] broadcast.tcl]

# Stitch the scan chains by location
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
