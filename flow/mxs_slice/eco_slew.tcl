# Slice post-route slew pass, after the post-route stage (eco.tcl) and its
# window route. The stage takes the wires off every net whose cells it
# changed and routes them again globally all at once, and with the rows
# full of its new cells that global route can send a net round a memory
# (slice build G: _01862_ from 61 to 190 um, 600 ps of slew at SS against
# the library's 320). Each net over the stage's slew target gets the next
# larger driver, which hands it to the incremental global route again. A
# net whose new guides still run far beyond its pins' half perimeter then
# gets a BUFx4f for its far loads at the corner of the L from its driver
# that lies outside the memories. The changed nets are routed in sessions
# of their own (eco_route.tcl), which fill, extract and time the result.
#
# ECO_SLEW_FROM: the routed, filled result; ECO_SLEW_SPEF: its parasitics.
# Writes ECO_SLEW_CHANGED when it changed the design.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco_procs.tcl

read_db $::env(ECO_SLEW_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
load_timing $::env(ECO_SLEW_SPEF)
summarize routed

# The stage's target: a tenth under the library's 320 ps
set slew_target [expr {0.9 * 320.0}]
lassign [slice_clock_tree $block] clock_cells clock_nets
set slow [nets_over $slew_target $clock_nets]
file delete $::env(ECO_SLEW_CHANGED)
if {[llength $slow] == 0} {
  utl::info FLW 1250 "No signal net over $slew_target ps: nothing to change"
  return
}

remove_fillers
set placed [placement_snapshot $block]
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

foreach net $slow {
  set db_net [sta::sta_to_db_net $net]
  set slew [net_slew $net]
  set driver [net_driver $db_net]
  if {$driver eq ""} {
    utl::error FLW 1251 "Net [get_full_name $net] over $slew_target ps has no driving cell"
  }
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  set larger [lindex [stronger_masters [$inst getMaster]] 0]
  if {$larger eq ""} {
    utl::warn FLW 1255 [format "Net %s at %.1f ps: its driver %s has no larger size" [$db_net getName] $slew $original]
    continue
  }
  $inst swapMaster $larger
  utl::info FLW 1252 [format "Net %s at %.1f ps over %.1f um of wire: driver %s from %s to %s" \
    [$db_net getName] $slew [wire_length $db_net] [$inst getName] $original [$larger getName]]
}

# Legalize the changed cells around the rest, take the wires off their nets
# and route those globally
proc route_changed {block placed} {
  legalize_changed $block $placed
  set touched [nets_of_changed_cells $block $placed]
  set destroyed [remove_wires $block $touched]
  utl::info FLW 1253 "Wires removed from $destroyed of [dict size $touched] changed nets"
  global_route -end_incremental
}
route_changed $block $placed

# A net whose guides run more than twice the half perimeter of its pins, and
# 20 um over it, was sent round a memory. Its farthest load, and the loads
# nearer to that than to the driver, go behind a BUFx4f at the corner of the
# L from the driver to that load that lies outside the memories, and the
# new nets are routed globally again.
proc inside_macro {block x y} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set dbu [$block getDbUnitsPerMicron]
set placed [placement_snapshot $block]
global_route -start_incremental
set split 0
foreach net $slow {
  set db_net [sta::sta_to_db_net $net]
  set driver [net_driver $db_net]
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  set xs [list $dx]
  set ys [list $dy]
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
    lappend xs $x
    lappend ys $y
  }
  set half [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set guides [guide_length $db_net]
  if {$guides <= 2.0 * $half || $guides <= $half + 20.0} continue
  lassign [lindex [lsort -real -decreasing -index 3 $loads] 0] far_iterm fx fy
  set corner {}
  foreach candidate [list [list $fx $dy] [list $dx $fy]] {
    if {![inside_macro $block {*}$candidate]} {
      set corner $candidate
      break
    }
  }
  if {$corner eq ""} {
    utl::warn FLW 1256 [format "Net %s: guides %.1f um for a half perimeter of %.1f um, and both corners lie in memories" \
      [$db_net getName] $guides $half]
    continue
  }
  set moved {}
  foreach load $loads {
    lassign $load iterm x y reach
    if {abs($x - $fx) + abs($y - $fy) < $reach} {
      lappend moved [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [[[$driver getInst] getMaster] getName] -> flavor
  set buffer [insert_buffer -net [$db_net getName] -load_pins $moved -buffer_cell BUFx4f_ASAP7_75t_$flavor \
    -location [list [expr {[lindex $corner 0] / double($dbu)}] [expr {[lindex $corner 1] / double($dbu)}]] \
    -buffer_name slew_corner -net_name slew_corner_net]
  utl::info FLW 1257 [format "Net %s: guides %.1f um for a half perimeter of %.1f um; %d loads behind %s at (%.2f, %.2f)" \
    [$db_net getName] $guides $half [llength $moved] [get_full_name $buffer] \
    [expr {[lindex $corner 0] / double($dbu)}] [expr {[lindex $corner 1] / double($dbu)}]]
  incr split
}
if {$split > 0} {
  route_changed $block $placed
} else {
  global_route -end_incremental
}
foreach net [concat $slow [get_nets -quiet slew_corner_net*]] {
  set db_net [sta::sta_to_db_net $net]
  utl::info FLW 1254 [format "Net %s: %.1f um of global route guides" [$db_net getName] [guide_length $db_net]]
}
write_db $::env(RESULTS_DIR)/6_0_eco_slew.odb
close [open $::env(ECO_SLEW_CHANGED) w]
eco_route_sessions [file dirname [info script]]/eco_route.tcl $::env(RESULTS_DIR)/6_0_eco_slew.odb 3
