# Hold delay for the ingress control ports, on the branches to the short paths

# Valid, last and the bitmap bits of the ingress port reach the ready
# flip-flop within the cycle by long paths, and the beat registers by short
# ones (constraints/mxs_slice.func.sdc). The resizer's hold repair puts its
# delay at the first driver on a short path that has room for it, which is
# the port's own net or the port buffer's, so that the long paths behind
# the same pin carry it too, and the routed wires then take the room that
# its estimate saw. This step runs ahead of that repair. For each endpoint
# whose hold path from one of the ports misses the margin at the fast
# corner, it puts one buffer in front of the load pin nearest the endpoint
# on that path whose worst setup path at the slow corner keeps
# ingress_setup_room of slack, and repeats until no endpoint misses. Each
# buffer drives that one pin, so no other path through the port is slower.

set ::ingress_hold_ports {ingress_valid ingress_last ingress_data[0] ingress_data[1]
  ingress_data[2] ingress_data[3] ingress_data[4] ingress_data[5] ingress_data[6] ingress_data[7]}
set ::ingress_hold_cell BUFx2_ASAP7_75t_R
# Slack at SS that a load pin must keep to take one more buffer: the setup
# repair's margin of 20 ps and about a buffer's delay at SS with its wire.
# With 60 ps, six endpoints of the placed build H's tree were left to the
# stock repair at -2.8 ps.
set ::ingress_setup_room 40

proc ingress_setup_slack {pin} {
  set paths [find_timing_paths -through $pin -path_delay max -scenes slow]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The load pin nearest the endpoint on a hold path, from its pins in path
# order from the endpoint back, that has room for a buffer, or "" when none
# has
proc ingress_hold_pin {pins} {
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    # A port has no instance: the path starts there
    if {$db_pin eq "NULL" || $db_pin eq ""} break
    if {![$db_pin isInputSignal]} continue
    set slack [ingress_setup_slack $pin]
    if {$slack ne "" && $slack >= $::ingress_setup_room} {
      return $pin
    }
  }
  return ""
}

# Slack and margins in ps. refresh_command rebuilds the parasitics for the
# next round, or is empty where the stage's own parasitics stand.
proc ingress_holds {hold_margin refresh_command {rounds 24}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports [get_ports $::ingress_hold_ports]
  if {[llength $ports] != [llength $::ingress_hold_ports]} {
    utl::error FLW 1440 "Ingress hold: [llength $ports] of [llength $::ingress_hold_ports] ports found"
  }
  set inserted 0
  set blocked {}
  for {set round 1} {$round <= $rounds} {incr round} {
    # A first find_timing_paths with -scenes in a session crashed (signal
    # 11) on the placed slice, and one without -scenes ahead of it did not
    find_timing_paths -from $ports -path_delay min
    set paths [find_timing_paths -from $ports -path_delay min -scenes fast -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $paths] == 0} break
    # Each find_timing_paths frees the path ends of the one before, so the
    # hold paths are read out before the setup queries
    set holds {}
    set worst ""
    foreach path_end $paths {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      lappend holds [list [get_full_name [get_property $path_end endpoint]] [[$path_end path] pins]]
    }
    set chosen [dict create]
    set blocked {}
    foreach hold $holds {
      lassign $hold endpoint pins
      set pin [ingress_hold_pin $pins]
      if {$pin eq ""} {
        lappend blocked $endpoint
        continue
      }
      dict set chosen [get_full_name $pin] $pin
    }
    utl::info FLW 1441 [format "Ingress hold round %d: %d endpoints under %.0f ps at FF (worst %.1f ps), %d pins take a buffer, %d have no room" \
      $round [llength $paths] $hold_margin $worst [dict size $chosen] [llength $blocked]]
    if {[dict size $chosen] == 0} break
    dict for {name pin} $chosen {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      insert_buffer -load_pins [list $pin] -buffer_cell $::ingress_hold_cell \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ingress_hold -net_name ingress_hold_net
      incr inserted
    }
    if {$refresh_command ne ""} {
      {*}$refresh_command
    }
  }
  foreach name $blocked {
    utl::warn FLW 1442 "Ingress hold: no load pin with room on the hold path to $name"
  }
  utl::info FLW 1443 "Ingress hold: $inserted buffers inserted"
  return $inserted
}
