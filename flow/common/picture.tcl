# Layout picture

# Read the design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set layout $::env(RESULTS_DIR)/placed.def
if {[info exists ::env(PICTURE_DEF)]} {
  set layout $::env(PICTURE_DEF)
}
read_def $layout

# Draw it without the supply nets, which hide the cells at this scale
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($units)}]
set die_height [expr {[[$block getDieArea] dy] / double($units)}]
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 640 {*}$hidden $::env(PICTURE)

# Draw a detail of a large die's south strip as well, round the middle channel
# At the whole die's scale the cells are too small to be drawn.
if {$die_width > 400} {
  set middle [expr {$die_width / 2}]
  set area [list [expr {$middle - $die_width / 16}] 0 [expr {$middle + $die_width / 16}] [expr {$die_height / 6}]]
  save_image -width 480 -area $area {*}$hidden [file rootname $::env(PICTURE)]_detail.png
}
