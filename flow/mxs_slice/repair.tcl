# Setup repair before detailed placement

# Keep 20 ps in hand for the clock tree, which is still ideal here
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_last_gasp -verbose
report_worst_slack -max -digits 1
report_tns -digits 1

# Tie the buffers that placement and repair added to the supplies
global_connect
