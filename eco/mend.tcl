# Egress drain ECO: edits of the slice's second mend (make eco-slice-mend
# ECO_MEND_EDITS=eco/mend.tcl), on run 10c's routed result. The mend's
# stage (eco/stage.tcl) sources this file after its snapshot of every
# cell's place, so the cells that it moves or rewires count as changed:
# they are legalized and their nets routed again with the repair's.
#
# 1. The hold buffers on ingress_valid. Three hold buffers sat between the
#    port and its input buffer, so both of its branches took them: the
#    short one to the beat_valid register, which needs them for hold, and
#    the stamp gate's enable cone, whose setup they cost 107 ps at SS (the
#    slice view's setup at ingress_valid 155.7 ps, and the top's -17.5 ps,
#    runs/eco_top_3.rst). The first stays on the shared segment; the other
#    two move to the short branch and next to its gate.
# 2. The packed window of the patch's copied cones (runs/eco_slice_3.rst):
#    34 router markers, 31 of them in x 20 to 40 um, y 105 to 135 um,
#    where the 5 um bins are 73 to 76% full. The movable cells of the full
#    bins there get a placement padding and are legalized among the locked
#    rest, which spreads them into the emptier bins around.

# The cells that the slice's frozen check lets move (numbered, hold and
# placement cells) and the ECO's own cells, clock tree cells aside
proc movable_cell {inst} {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  if {[$inst findITerm CLK] ne "NULL" || [string match clock_* $name]} {
    return 0
  }
  return [regexp {^(_[0-9]+_|eco_cell_[0-9]+|hold[0-9]+|place[0-9]+|rebuffer[0-9]+|slew_split[0-9]+|split[0-9]+)$} $name]
}

set mend_block [ord::get_db_block]
set mend_dbu [$mend_block getDbUnitsPerMicron]

# 1. The ingress_valid hold buffers
proc mend_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1421 "No cell $name in the database to mend"
  }
  return $inst
}
proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}
set first_hold [mend_inst hold6468]
set second_hold [mend_inst hold5686]
set third_hold [mend_inst hold3193]
set port_buffer [mend_inst input157]
set short_gate [mend_inst _21554_]
set port_net [[$mend_block findBTerm ingress_valid] getNet]
# The chain must be the one that this edit was written for
foreach {inst net} [list $first_hold $port_net $second_hold [output_net $first_hold] \
                         $third_hold [output_net $second_hold] $port_buffer [output_net $third_hold]] {
  if {[[$inst findITerm A] getNet] ne $net} {
    utl::error FLW 1422 "[$inst getName]/A is not on [$net getName]: the ingress_valid chain differs from run 10c's"
  }
}
set branch_net [output_net $port_buffer]
set short_pin ""
foreach iterm [$short_gate getITerms] {
  if {[$iterm getNet] eq $branch_net} {
    set short_pin $iterm
  }
}
if {$short_pin eq ""} {
  utl::error FLW 1423 "_21554_ has no pin on [$branch_net getName]"
}
set first_net [output_net $first_hold]
set third_net [output_net $third_hold]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $first_net
[$second_hold findITerm A] disconnect
[$second_hold findITerm A] connect $branch_net
$short_pin disconnect
$short_pin connect $third_net
lassign [$short_gate getLocation] gate_x gate_y
$second_hold setLocation [expr {$gate_x - round(1.0 * $mend_dbu)}] $gate_y
$third_hold setLocation [expr {$gate_x - round(0.5 * $mend_dbu)}] $gate_y
utl::info FLW 1424 "ingress_valid: [$second_hold getName] and [$third_hold getName] moved to the branch of [$short_gate getName]/[[$short_pin getMTerm] getName]"

# 2. The packed window. ECO_MEND_SPREAD names the cells that get the
# padding: "bins", the movable cells of every bin over 66% in the window,
# or "markers", those within 2 um of a router marker of the route report
# that ECO_MEND_MARKERS names (the last route's), or "none".
set bin_size 5.0
set window {15.0 95.0 60.0 139.5}
set spread [expr {[info exists ::env(ECO_MEND_SPREAD)] ? $::env(ECO_MEND_SPREAD) : "bins"}]
set fill [bin_fill $mend_block $bin_size]
report_window_fill "before the spread" $fill $bin_size $window
set step [expr {round($bin_size * $mend_dbu)}]
set padded {}
if {$spread eq "bins"} {
  set full [dict create]
  foreach bin [full_bins $fill $bin_size $window 0.66] {
    dict set full [lrange $bin 0 1] 1
  }
  foreach inst [$mend_block getInsts] {
    if {![movable_cell $inst]} continue
    set box [$inst getBBox]
    set key [list [expr {(([$box xMin] + [$box xMax]) / 2) / $step}] [expr {(([$box yMin] + [$box yMax]) / 2) / $step}]]
    if {[dict exists $full $key]} {
      lappend padded $inst
    }
  }
} elseif {$spread eq "markers"} {
  set channel [open $::env(ECO_MEND_MARKERS) r]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
  close $channel
  if {[llength $boxes] == 0} {
    utl::error FLW 1426 "No marker in $::env(ECO_MEND_MARKERS)"
  }
  set reach [expr {round(2.0 * $mend_dbu)}]
  set areas {}
  foreach {match x0 y0 x1 y1} $boxes {
    lappend areas [list [expr {round($x0 * $mend_dbu) - $reach}] [expr {round($y0 * $mend_dbu) - $reach}] \
                        [expr {round($x1 * $mend_dbu) + $reach}] [expr {round($y1 * $mend_dbu) + $reach}]]
  }
  foreach inst [$mend_block getInsts] {
    if {![movable_cell $inst]} continue
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area ax0 ay0 ax1 ay1
      if {[$box xMax] >= $ax0 && [$box xMin] <= $ax1 && [$box yMax] >= $ay0 && [$box yMin] <= $ay1} {
        lappend padded $inst
        break
      }
    }
  }
} elseif {$spread ne "none"} {
  utl::error FLW 1427 "ECO_MEND_SPREAD is bins, markers or none, not $spread"
}
utl::info FLW 1425 "Spread by $spread: [llength $padded] movable cells get a padding of 2 sites each side"
if {[llength $padded]} {
  set locked {}
  set chosen [dict create]
  foreach inst $padded {
    dict set chosen $inst 1
  }
  foreach inst [$mend_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $chosen $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set names [lmap inst $padded {$inst getName}]
  set_placement_padding -instances [get_cells $names] -left 2 -right 2
  detailed_placement
  set_placement_padding -instances [get_cells $names] -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
report_window_fill "after the spread" [bin_fill $mend_block $bin_size] $bin_size $window
