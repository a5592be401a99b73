# Cluster top, scan shift

set period 10000
source constraints/mxs_top.common.sdc

# Hold scan_en high, as the tester does throughout a shift
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Core ports, 4 ns outside
set core_inputs [get_ports [concat ingress_valid* ingress_last* ingress_data* egress_credit* scan_en $core_scan_in]]
set core_outputs [get_ports [concat ingress_ready* egress_valid* egress_last* egress_data* $core_scan_out]]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB ports and chain 18, 4 ns outside on pclk
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[18]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[18]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
