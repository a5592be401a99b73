# Egress drain ECO: the repair route of a level, started by make once the
# stage (eco/stage.tcl) has written 6_0_eco_placed.odb and ended. This
# session loads no database: it only starts the route sessions
# (eco_route_sessions, flow/mxs_slice/eco_route.tcl), each of which reads
# the database, routes, and hands its marked or DRT-1231 nets to the next.
# With the stage's own session waiting for them instead, the top's ECO held
# 21.1 GB idle beside a route session of 19.5 GB and more
# (runs/eco_top_1.rst).

source [file dirname [file normalize [info script]]]/../flow/mxs_slice/eco_procs.tcl

set placed $::env(RESULTS_DIR)/6_0_eco_placed.odb
if {![file exists $placed]} {
  utl::error FLW 1380 "No repaired database $placed to route"
}
set sessions [expr {[info exists ::env(ECO_ROUTE_SESSIONS)] ? $::env(ECO_ROUTE_SESSIONS) : 4}]
eco_route_sessions [file dirname [file normalize [info script]]]/../flow/mxs_slice/eco_route.tcl $placed $sessions
