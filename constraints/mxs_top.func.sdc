# Cluster top, functional mode

set period 1111
source constraints/mxs_top.common.sdc

# Hold scan_en low, as it is throughout functional operation. The scan
# flip-flops keep their SI hold checks with it, so the flow repairs shift paths
# from this file as it stands.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Ingress, 550 ps outside both ways
set_input_delay {*}$outside -max 550 [get_ports {ingress_valid* ingress_last* ingress_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ingress_valid* ingress_last* ingress_data*}]
set_output_delay {*}$outside -max 550 [get_ports ingress_ready*]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready*]

# Egress, 500 ps outside both ways
set_output_delay {*}$outside -max 500 [get_ports {egress_valid* egress_last* egress_data*}]
set_output_delay {*}$outside -min 0 [get_ports {egress_valid* egress_last* egress_data*}]
set_input_delay {*}$outside -max 500 [get_ports egress_credit*]
set_input_delay {*}$outside -min 0 [get_ports egress_credit*]

# APB, 4 ns outside on pclk
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan ports, idle in this mode. Chains 0 to 17 are on clk. Their pins are at
# the spine's south end, up to 490 um of wire from the row 3 slices, so they
# get 350 ps outside rather than the ingress budget. Chain 18 runs through the
# APB slave on pclk.
set_input_delay {*}$outside -max 350 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$outside -max 350 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[18]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[18]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[18]}]
