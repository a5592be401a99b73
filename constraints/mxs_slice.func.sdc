# Port slice, functional mode

set period 1111
source constraints/mxs_slice.common.sdc

# Hold scan_en low, as it is throughout functional operation. The scan
# flip-flops keep their SI hold checks with it, so the flow repairs shift paths
# from this file as it stands.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets, in ps outside the slice, from the mean clock arrival at the
# port registers. With slices of 118.5 x 139 um in mirrored pairs around the
# 40 um spine and an 8 um port strip on each side, the top is about
# 293 x 556 um. The farthest slice pin is then about 230 um of wire from the
# crossbar and grant logic at the spine centre, and 490 um from the registers
# at the spine's south end. Repeated wire costs about 1 ps/um at the slow
# corner, and slices and spine are clocked within 30 ps.

# Ingress, east edge. The cluster's 550 ps, plus 30 ps for the port buffer in
# the strip and its wire, plus 20 ps of skew between slices.
set_input_delay {*}$outside -max 600 [get_ports ingress_data*]
set_input_delay {*}$outside -min 0 [get_ports ingress_data*]

# Valid, last and the destination bitmap (bits 7 to 0) reach the ready
# flip-flop within the cycle by long paths and the beat registers by short
# ones, and the top can delay neither without failing the other. Read on
# top run 9 (runs/slice_eco_2.rst), the cluster's data reach these pins up
# to 628 ps after the slice's mean register arrival at SS, in this file's
# terms, and up to 10.5 ps before it at FF. The top checks the slice's pins
# against the pin's late clock, 31 ps of the trunk's spread at FF that a
# clock ideal at the pin leaves out, and against its views with 40 ps more
# setup and 20 ps more hold uncertainty (constraints/mxs_top.common.sdc).
# The slice therefore meets these pins' setup from 680 ps and their hold
# from 60 ps before its mean arrival, and keeps the hold delay on the
# branches to the short paths (flow/mxs_slice/ingress_holds.tcl).
set ingress_control [get_ports {ingress_valid ingress_last ingress_data[0] ingress_data[1]
  ingress_data[2] ingress_data[3] ingress_data[4] ingress_data[5] ingress_data[6] ingress_data[7]}]
set_input_delay {*}$outside -max 680 $ingress_control
set_input_delay {*}$outside -min -60 $ingress_control
set_output_delay {*}$outside -max 600 [get_ports ingress_ready]
set_output_delay {*}$outside -min 0 [get_ports ingress_ready]

# Egress, east edge. The cluster's 500 ps plus the same 50 ps.
set_output_delay {*}$outside -max 550 [get_ports {egress_valid egress_last egress_data*}]
set_output_delay {*}$outside -min 0 [get_ports {egress_valid egress_last egress_data*}]

# Request half. The slice keeps 451 ps for the timestamp compare and the
# selection. The rest carries 230 ps of wire, the spine's setup and the skew,
# and leaves the top about 330 ps for its repeaters.
set_output_delay {*}$outside -max 630 [get_ports {req_valid* req_stamp*}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid* req_stamp*}]

# Grant half. The spine's age compare and arbiters take about 550 ps and the
# wire to row 3 about 250 ps, so grants and the free vector arrive about
# 900 ps after the clock. The slice takes them straight into flip-flops in
# the 181 ps left.
set_input_delay {*}$outside -max 900 [get_ports {grant* sched_free*}]
set_input_delay {*}$outside -min 0 [get_ports {grant* sched_free*}]

# Slot start comes from a register of the spine's slot timer, so only the
# wire is outside. The slice decodes it into its clock gate enables.
set_input_delay {*}$outside -max 700 [get_ports sched_slot_start]
set_input_delay {*}$outside -min 0 [get_ports sched_slot_start]

# Crossbar. Register to pin and pin to register. Outside are 230 ps of wire
# and the spine's register, and the slice keeps 381 ps.
set_output_delay {*}$outside -max 700 [get_ports xbar_tx_*]
set_output_delay {*}$outside -min 0 [get_ports xbar_tx_*]
set_input_delay {*}$outside -max 700 [get_ports xbar_rx_*]
set_input_delay {*}$outside -min 0 [get_ports xbar_rx_*]

# Configuration, register bus, status and reset. Register to register, with up
# to 490 ps of wire to the spine's south end.
set_input_delay {*}$outside -max 700 [get_ports {cfg_* reg_valid reg_write reg_addr* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* reg_valid reg_write reg_addr* rst_n}]
set_output_delay {*}$outside -max 700 [get_ports {reg_rdata* stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_rdata* stat_*}]

# Scan ports, idle in this mode, as the configuration ports
set_input_delay {*}$outside -max 700 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
