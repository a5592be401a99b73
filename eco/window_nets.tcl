# Egress drain ECO: list the nets whose wires pass within ECO_WINDOW_MARGIN
# um of a router marker of a route report, for a route session that takes
# their wires off (flow/mxs_slice/eco_route.tcl with ECO_ROUTE_UNROUTE).
# The route sessions of a stage list the same nets for the next session
# (eco_route_markers); this lists them for one more session after the
# stage's last, which is left with its markers. Reads ECO_WINDOW_DB (a routed and
# filled result), writes it without fillers to ECO_WINDOW_OUT, and the list
# to ECO_WINDOW_LIST.

source $::env(SCRIPTS_DIR)/util.tcl
source [file dirname [file normalize [info script]]]/../flow/mxs_slice/eco_procs.tcl

read_db $::env(ECO_WINDOW_DB)
set block [ord::get_db_block]
set found [window_nets $block $::env(ECO_WINDOW_REPORT) $::env(ECO_WINDOW_MARGIN)]
set channel [open $::env(ECO_WINDOW_LIST) w]
foreach name $found {
  puts $channel [list net $name]
}
close $channel
remove_fillers
write_db $::env(ECO_WINDOW_OUT)
