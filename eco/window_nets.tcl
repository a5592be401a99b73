# Egress drain ECO: list the nets whose wires pass within ECO_WINDOW_MARGIN
# um of a router marker of a route report, for a route session that takes
# their wires off (flow/mxs_slice/eco_route.tcl with ECO_ROUTE_UNROUTE).
# The route sessions take the wires off the marked nets alone, and at the
# edge of a memory the router then found no other way past the wires
# around them (runs/eco_slice_5.rst). Reads ECO_WINDOW_DB (a routed and
# filled result), writes it without fillers to ECO_WINDOW_OUT, and the list
# to ECO_WINDOW_LIST.

source $::env(SCRIPTS_DIR)/util.tcl
source [file dirname [file normalize [info script]]]/../flow/mxs_slice/eco_procs.tcl

read_db $::env(ECO_WINDOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ECO_WINDOW_MARGIN) * $dbu)}]

set channel [open $::env(ECO_WINDOW_REPORT) r]
set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
close $channel
set windows {}
foreach {match x0 y0 x1 y1} $boxes {
  lappend windows [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                        [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
}
if {[llength $windows] == 0} {
  utl::error FLW 1440 "No router marker in $::env(ECO_WINDOW_REPORT)"
}

# Whether a wire segment's box meets a window
proc meets {windows ax ay bx by} {
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  set y0 [expr {min($ay, $by)}]
  set y1 [expr {max($ay, $by)}]
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
      return 1
    }
  }
  return 0
}

set found {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set hit 0
  while {!$hit} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous eq ""} {
        set previous $point
      }
      set hit [meets $windows {*}$previous {*}$point]
      set previous $point
    } elseif {$op != $odb::dbWireDecoder_VIA && $op != $odb::dbWireDecoder_TECH_VIA} {
      set previous {}
    }
  }
  if {$hit} {
    lappend found [$net getName]
  }
}
if {[llength $found] == 0} {
  utl::error FLW 1441 "No wire within $::env(ECO_WINDOW_MARGIN) um of the markers"
}
set channel [open $::env(ECO_WINDOW_LIST) w]
foreach name $found {
  puts $channel [list net $name]
}
close $channel
remove_fillers
write_db $::env(ECO_WINDOW_OUT)
utl::info FLW 1442 "[llength $found] nets pass within $::env(ECO_WINDOW_MARGIN) um of [llength $windows] markers"
