# Global route stage: settings, and the ingress ports' hold step ahead of
# the stock repair

source $::env(FLOW_DIR)/global_route.tcl

# The stock stage repairs after the global route, on its parasitics, with
# the constraints that the tree's stage wrote out. Those fix the port
# budgets to the reference register that was chosen when the tree's stage
# first read the SDC (g_voq[4].u_voq.write_address_q[4] on build H), not to
# the one that the built tree gives (u_fanout.count_q[10]), and the ingress
# hold read 32 ps worse there on build H. The constraints are read again
# with the tree built, and the ingress ports' own hold step
# (flow/mxs_slice/ingress_holds.tcl) runs ahead of the repair, on
# placement's estimate, in an incremental global route of its own so that
# its buffers' nets have routes when the repair reads the global route's
# parasitics (without one the repair stopped on signal 11).
source $::env(FLOW_DIR)/ingress_holds.tcl
if {[info procs ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    set ::clock_tree_built 1
    read_sdc $::env(MXS_SDC)
    global_route -start_incremental
    estimate_parasitics -placement
    ingress_holds 10 {estimate_parasitics -placement}
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    ::stock_repair_timing_helper {*}$args
  }
}
