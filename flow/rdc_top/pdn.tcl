# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the mesh on M8 and M9, with rails and M5 straps for the strips' cells
# The slices keep M1 to M5 to themselves, and the top's signals cross them on M6 and
# M7, so M5 straps stand only outside the slices. An M8 strap every 10.8 um lies over
# each strip and channel, where the M5 straps meet it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop each slice's M5 supply straps onto the M8 straps that cross it
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {rdc_slice} -halo {2 2 2 2}
add_pdn_connect -grid slices -layers {M5 M8}
