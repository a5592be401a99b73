# Global route stage: settings, and the ingress ports' hold step ahead of
# the stock repair

source $::env(FLOW_DIR)/global_route.tcl

# The stock stage repairs hold after the global route, on its parasitics.
# Its repair runs after the ingress ports' own hold step
# (flow/mxs_slice/ingress_holds.tcl), which judges on placement's estimate
# and hands the stock repair the global route's again.
source $::env(FLOW_DIR)/ingress_holds.tcl
if {[info procs ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    estimate_parasitics -placement
    ingress_holds $::env(HOLD_SLACK_MARGIN) {estimate_parasitics -placement}
    estimate_parasitics -global_routing
    ::stock_repair_timing_helper {*}$args
  }
}
