# Slice parasitics at the kit update's capacitance

set database $::env(RAISED_DATABASE)
set rules $::env(RAISED_RULES)
set spef $::env(RAISED_SPEF)
foreach file [list $database $rules] {
  if {![file isfile $file]} {
    error "raised extract: no file $file"
  }
}

# Extract the routed slice with the raised rules
read_db $database
set block [ord::get_db_block]
puts "raised extract: read $database, [llength [$block getInsts]] instances"
extract_parasitics -ext_model_file $rules
write_spef $spef
if {![file isfile $spef] || [file size $spef] == 0} {
  error "raised extract: no parasitics written"
}
puts "raised extract: wrote $spef with the rules of $rules"
