# Slice placement and top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set strip $::env(TOP_STRIP_WIDTH)
set spine $::env(TOP_SPINE_WIDTH)

set tech [[ord::get_db] getTech]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin - m4_step
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin - m5_step
set m4_pitch [expr { $m4_step / double($dbu) }]
set m4_offset [expr { $m4_origin / double($dbu) }]
set m5_pitch [expr { $m5_step / double($dbu) }]
set m5_offset [expr { $m5_origin / double($dbu) }]

set slice_master [[ord::get_db] findMaster mxs_slice]
set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]
set row_pitch [expr { ceil($slice_height / $m4_pitch) * $m4_pitch }]
set core [$block getCoreArea]
set row_base [expr { ceil([$core yMin] / double($dbu) / $m4_pitch) * $m4_pitch }]
set spine_west [expr { $strip + $slice_width }]
set spine_east [expr { $spine_west + $spine }]

# Find the slices by master and read the port number from the name
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "mxs_slice" } {
    continue
  }
  if { ![regexp {u_slice_([0-7])$} [$inst getName] -> port] } {
    utl::error FLW 902 "Slice instance [$inst getName] has no port number."
  }
  dict set slices $port $inst
}
if { [dict size $slices] != 8 } {
  utl::error FLW 903 "Expected 8 slices, found [dict size $slices]."
}

# Place port p in row p/2 and column p%2, the west column mirrored
dict for {port inst} $slices {
  set row [expr { $port / 2 }]
  set y [expr { $row_base + $row * $row_pitch }]
  if { $port % 2 == 0 } {
    set x $strip
    set orient MY
  } else {
    set x $spine_east
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Port %d: %s at %.3f %.3f %s" $port [$inst getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [$inst getOrient]]
}

# Check that no two slices overlap after snapping
dict for {port inst} $slices {
  set box [$inst getBBox]
  dict for {other other_inst} $slices {
    if { $other <= $port } {
      continue
    }
    set other_box [$other_inst getBBox]
    if { [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]
      && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin] } {
      utl::error FLW 904 "Slices $port and $other overlap."
    }
  }
}

# Check that every M4 pin of a slice, mirrored or not, is on track. Neither
# orientation flips the slice in y.
dict for {port inst} $slices {
  set base_y [lindex [$inst getLocation] 1]
  foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [[$shape getTechLayer] getName] != "M4" } {
          continue
        }
        set centre [expr { $base_y + ([$shape yMin] + [$shape yMax]) / 2 }]
        if { ($centre - $m4_origin) % $m4_step != 0 } {
          utl::error FLW 909 "Pin [$mterm getName] of port $port is off the M4 tracks."
        }
      }
    }
  }
}

# Port pins sit on the die edge opposite the slice pins, at the same height.
# Keep them short, because a deeper M5 pin on the south edge costs the first
# row its rail vias.
set pin_depth 0.096
dict for {port inst} $slices {
  if { $port % 2 == 0 } {
    set edge_x 0
  } else {
    set edge_x $die_width
  }
  set used {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![regexp {^(ingress|egress)_([a-z]+)(\[([0-9]+)\])?$} $pin_name -> side field - bit] } {
      continue
    }
    if { $bit == "" } {
      set top_name "${side}_${field}\[$port\]"
    } else {
      set top_name "${side}_${field}\[[expr { 128 * $port + $bit }]\]"
    }
    if { [$block findBTerm $top_name] == "NULL" } {
      utl::error FLW 905 "Slice pin $pin_name of port $port has no top port $top_name."
    }
    set box [$iterm getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    place_pin -pin_name $top_name -layer M4 -location [list $edge_x $y] \
      -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    lappend used [expr { round(($y - $m4_offset) / $m4_pitch) }]
  }

  # egress_credit takes a free track near the middle of the slice, and its
  # net crosses the slice on M6 because the abstract blocks M1 to M5
  set slice_box [$inst getBBox]
  set middle [expr { ([$slice_box yMin] + [$slice_box yMax]) / 2.0 / $dbu }]
  set centre_track [expr { round(($middle - $m4_offset) / $m4_pitch) }]
  for {set step 0} {$step < 1000} {incr step} {
    set track [expr { $centre_track + ($step % 2 ? -($step + 1) / 2 : $step / 2) }]
    set clear 1
    foreach taken $used {
      if { abs($taken - $track) < 3 } {
        set clear 0
        break
      }
    }
    if { $clear } {
      break
    }
  }
  if { !$clear } {
    utl::error FLW 910 "No free track for egress_credit of port $port."
  }
  place_pin -pin_name "egress_credit\[$port\]" -layer M4 \
    -location [list $edge_x [expr { $m4_offset + $track * $m4_pitch }]] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
}

# Spine pins go on the south edge between the slice columns. The scan chains
# of a slice sit on its column's side, clocks and resets in the middle.
proc bus_bits { name width } {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set west_scan {}
set east_scan {}
foreach port {0 2 4 6 1 3 5 7} {
  foreach chain [list [expr { 2 * $port }] [expr { 2 * $port + 1 }]] {
    if { $port % 2 == 0 } {
      lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
      lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
}
set apb_in [concat [bus_bits apb_paddr 12] apb_psel apb_penable apb_pwrite \
  [bus_bits apb_pwdata 32] pclk presetn]
set core_group {scan_en rst_n clk scan_in[16] scan_out[16] scan_in[17] scan_out[17]}
set apb_out [concat {scan_in[18] scan_out[18]} apb_pready apb_pslverr [bus_bits apb_prdata 32]]
set south_pins [concat $west_scan $apb_in $core_group $apb_out $east_scan]

set margin [expr { $::env(MACRO_ROWS_HALO_X) + 1.0 }]
set span [expr { $spine - 2 * $margin }]
set spacing [expr { floor($span / [llength $south_pins] / $m5_pitch) * $m5_pitch }]
if { $spacing < 2 * $m5_pitch } {
  utl::error FLW 906 "South pins do not fit between the slice columns."
}
set start [expr { $spine_west + ($spine - $spacing * ([llength $south_pins] - 1)) / 2.0 }]
set index 0
foreach name $south_pins {
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 907 "Top port $name is missing."
  }
  set x [expr { $start + $index * $spacing }]
  set x [expr { $m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch }]
  place_pin -pin_name $name -layer M5 -location [list $x 0] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
  incr index
}

# Every top port must now be placed
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 908 "Top port [$bterm getName] has no place."
  }
}
