# Top pin placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y0 [expr {[$die yMin] / double($units)}]

# Put host DMA, completions and doorbells on the north edge
set_io_pin_constraint -pin_names {db_* fr_* cpl_*} -region top:*

# Put the packet ports on the south edge
set_io_pin_constraint -pin_names {pr0_* pr1_* rsp0_* rsp1_*} -region bottom:*

# Bring both clocks in at the southwest corner, where the clock spine ends
set_io_pin_constraint -pin_names {clk apb_pclk} \
  -region left:[format %.2f [expr {$die_y0 + 2.0}]]-[format %.2f [expr {$die_y0 + 20.0}]]

# Put the resets and the APB beside them
set_io_pin_constraint -pin_names {rst_n apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
    apb_prdata* apb_pready apb_pslverr} \
  -region left:[format %.2f [expr {$die_y0 + 2.0}]]-[format %.2f [expr {$die_y0 + 90.0}]]

# Put scan on the west edge
set_io_pin_constraint -pin_names {scan_*} -region left:*

# Place the pins and hold them for the later steps
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
