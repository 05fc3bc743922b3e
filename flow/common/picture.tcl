# Layout picture

# Read the placed design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/placed.def

# Draw it without the supply nets, which hide the cells at this scale
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
