# Top post-route ECO, route part: detailed route of the changed nets, fill
# and extraction, in a session of its own (eco_route_sessions in
# flow/mxs_slice/eco_procs.tcl), from the database that eco.tcl or
# eco_last.tcl saved with its guides, or that an earlier session routed.
# In one session the router stops for good on DRT-1231 (a pin without an
# access point): top run 9's second pass stopped so on
# u_spine/u_crossbar/g_input[7].data_q[84]'s SE pin, a net that the pass
# did not change.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/../mxs_slice/eco_procs.tcl
source [file dirname [info script]]/eco_procs.tcl
set started [clock seconds]

set ::env(CORNERS) "slow fast typical"
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(TOP_SLICE_VIEWS)/mxs_slice_typical.lib"
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_ROUTE_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Route the changed nets, and the nets that an earlier session listed
unroute_listed $block $::env(ECO_ROUTE_UNROUTE)
eco_detailed_route $::env(REPORTS_DIR)/6_eco_route_drc.rpt
if {![design_is_routed]} {
  utl::error FLW 1317 "Nets left unrouted after the ECO route"
}
eco_route_markers $::env(REPORTS_DIR)/6_eco_route_drc.rpt
eco_time "Route" $started

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the stage that the finish step starts from. Extraction drops the
# router's patches from the wires, so the database goes first.
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Extract the result and time it at every corner, beside the figures that
# the pass saved before the route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(OBJECTS_DIR)/eco.spef
write_spef $eco_spef
load_top_timing $eco_spef
set channel [open $::env(ECO_FIGURES) r]
set figures [read $channel]
close $channel
dict set figures after [top_figures after]
report_figures $figures

# Write the constraints as read on the new tree
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
eco_time "Route session" $started
