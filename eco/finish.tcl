# Egress drain ECO: finish a level from a routed database that a route
# session saved with router markers left, when the route is stopped for
# time. No route runs here: the rows are filled again, the new cells joined
# to the supplies, and the result written, extracted and timed as the route
# script (flow/mxs_slice/eco_route.tcl) would have done after its route.
# Sign-off's routing and DRC checks then judge the markers that are left.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/../flow/mxs_slice/eco_procs.tcl

if {![info exists ::env(ECO_FINISH_FROM)] || ![file exists $::env(ECO_FINISH_FROM)]} {
  utl::error FLW 1370 "No routed database to finish from (ECO_FINISH_FROM)"
}
read_db $::env(ECO_FINISH_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {![design_is_routed]} {
  utl::error FLW 1371 "Nets without wires in $::env(ECO_FINISH_FROM)"
}
utl::warn FLW 1372 "Finished without a further route from $::env(ECO_FINISH_FROM)"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(OBJECTS_DIR)/eco.spef
write_spef $eco_spef
load_timing $eco_spef
summarize after

write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
