# Egress drain ECO: port hold chains, a mend edit

# Sourced by eco/stage.tcl after the mend's snapshot (make eco-slice-mend
# ECO_MEND_EDITS="... eco/port_holds.tcl"). Hold buffers in series between
# an input port and its port buffer delay every branch behind the port,
# though only the branch with the least hold slack needs them. At the top
# that delay is setup lost on the port's long paths (run 11c's three hold
# buffers on ingress_valid left -43.6 ps at u_slice_1/ingress_valid after
# the top's ECO). The first buffer stays on the shared segment, and the
# rest move to the load pin with the least hold slack at FF, beside its
# cell. The repair that follows times both branches again.

set hold_block [ord::get_db_block]
set hold_dbu [$hold_block getDbUnitsPerMicron]

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
  return ""
}

proc fast_hold_slack {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    return ""
  }
  set paths [find_timing_paths -through $pin -path_delay min -scenes fast]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set moved_chains 0
foreach bterm [$hold_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} continue

  # Follow the hold buffers from the port
  set chain {}
  set net $port_net
  while {1} {
    set load [single_load $net]
    if {$load eq "" || ![regexp {^hold[0-9]+$} [[$load getInst] getName]]} break
    lappend chain [$load getInst]
    set net [[[$load getInst] findITerm Y] getNet]
  }
  if {[llength $chain] < 2} continue

  # The chain must end on the port buffer, whose net branches
  set load [single_load $net]
  if {$load eq "" || ![regexp {^input[0-9]+$} [[$load getInst] getName]]} {
    utl::warn FLW 1431 "[$bterm getName]: [llength $chain] hold buffers not followed by a port buffer, left in place"
    continue
  }
  set port_buffer [$load getInst]
  set branch_net [[$port_buffer findITerm Y] getNet]
  set branches {}
  foreach iterm [$branch_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend branches $iterm
    }
  }
  if {[llength $branches] < 2} continue

  # Pick the branch with the least hold slack at FF
  set short_pin ""
  set short_slack ""
  foreach iterm $branches {
    set slack [fast_hold_slack $iterm]
    if {$slack eq ""} continue
    if {$short_slack eq "" || $slack < $short_slack} {
      set short_pin $iterm
      set short_slack $slack
    }
  }
  if {$short_pin eq ""} {
    utl::warn FLW 1432 "[$bterm getName]: no hold path through the branches of [$port_buffer getName], chain left in place"
    continue
  }

  # Keep the first buffer, and move the rest in front of the short branch
  set first [lindex $chain 0]
  set second [lindex $chain 1]
  set last [lindex $chain end]
  set last_net [[$last findITerm Y] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect [[$first findITerm Y] getNet]
  [$second findITerm A] disconnect
  [$second findITerm A] connect $branch_net
  $short_pin disconnect
  $short_pin connect $last_net
  set short_inst [$short_pin getInst]
  lassign [$short_inst getLocation] gate_x gate_y
  set offset 0.5
  foreach inst [lreverse [lrange $chain 1 end]] {
    $inst setLocation [expr {$gate_x - round($offset * $hold_dbu)}] $gate_y
    set offset [expr {$offset + 0.5}]
  }
  utl::info FLW 1433 [format "%s: %d of %d hold buffers moved to %s/%s (hold %.1f ps at FF before the move)" \
    [$bterm getName] [expr {[llength $chain] - 1}] [llength $chain] [$short_inst getName] \
    [[$short_pin getMTerm] getName] $short_slack]
  incr moved_chains
}
utl::info FLW 1434 "Port hold chains moved: $moved_chains"
