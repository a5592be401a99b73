# Top timing repair after the clock tree

# Buffer the scan enable, which the case analysis of each mode holds but
# which switches between modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findBTerm scan_en] getFirstPinLocation] found pin_x pin_y
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell BUFx4f_ASAP7_75t_L \
  -location [list [expr {$pin_x / double($dbu) + 1.0}] [expr {$pin_y / double($dbu)}]] \
  -buffer_name scan_enable_buffer -net_name scan_enable
estimate_parasitics -placement
repair_design -verbose

# Legalize repair_design's buffers with a long reach: a buffer on a wire
# that crosses a slice can stand over it, farther from a row than the
# legalizer's default reach (run 10: u_spine/g_credit[6].u_credit_counter's
# wire21512 stopped the tree's stage with DPL-0036)
detailed_placement -max_displacement {3000 600}
estimate_parasitics -placement

# Build the top of the tree over the spine's gates and the slices
source [file dirname [info script]]/clock_top.tcl

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(MXS_SDC)
estimate_parasitics -placement

# Repair setup, then hold within a buffer budget. Hold repair at the slice
# pins ran out of buffers in the first run (7,070 inserted, RSZ-0060, worst
# -31.6 ps at u_slice_4/ingress_last), so a miss left over is reported by
# sign-off rather than stopping the flow.
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 5} message]} {
  utl::warn FLW 995 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
