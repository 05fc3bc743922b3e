# Repair settings

# Let the slice's repairs work harder and spend area for slack
# At the default effort and price, global routing's repair left the queue-state reads
# into the line table's clock gates 12 ps short, the routed repair could not close
# them by sizing, and the slice's own timing view then missed the top's clock.
set_opt_config -effort high
set_opt_config -area_per_period 20
