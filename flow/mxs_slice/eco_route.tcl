# Slice post-route ECO, second part: detailed route of the changed nets,
# fill and extraction, in a session of its own (eco_route_sessions in
# eco_procs.tcl), from the database that eco.tcl saved with its guides or
# that an earlier session routed

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco_procs.tcl

read_db $::env(ECO_ROUTE_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Route the changed nets, and the nets that an earlier session listed
unroute_listed $block $::env(ECO_ROUTE_UNROUTE)
eco_detailed_route $::env(REPORTS_DIR)/6_eco_route_drc.rpt
if {![design_is_routed]} {
  utl::error FLW 1205 "Nets left unrouted after the ECO route"
}
eco_route_markers $::env(REPORTS_DIR)/6_eco_route_drc.rpt

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the stage that the finish step starts from. Extraction drops the
# router's patches from the wires, so the database goes first.
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Extract the result and time it with both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(OBJECTS_DIR)/eco.spef
write_spef $eco_spef
load_timing $eco_spef
summarize after

# Write the constraints as read on the new tree
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
