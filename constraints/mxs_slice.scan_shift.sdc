# Port slice, scan shift

set period 10000
source constraints/mxs_slice.common.sdc

# Hold scan_en high, as the tester does throughout a shift
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port. The cluster's 4 ns plus 500 ps for up to 490 um of wire between
# the spine's south end and the farthest slice.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
