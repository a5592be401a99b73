# Setup repair on the legal placement

# Repair setup now rather than after the clock tree: the long spine wires
# and the arbiter depth are already known, and a few Vt swaps close them.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp -verbose
detailed_placement
check_placement
estimate_parasitics -placement
