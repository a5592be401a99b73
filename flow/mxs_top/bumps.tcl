# Bump array and the supply source points for sign-off

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)

# Stop on any supply shape or cell that the grid does not reach
check_power_grid -net VDD
check_power_grid -net VSS

# Collect the M9 straps of each rail
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M9" } {
        continue
      }
      dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  if { [llength [dict get $straps $net_name]] == 0 } {
    utl::error FLW 911 "$net_name has no M9 straps for the bumps."
  }
}

# Checkerboard of pads centred on the die, so that bumps of one rail are
# one pitch apart diagonally and two pitches apart along each axis
set columns [expr { int(floor(($die_width - $pad) / $pitch)) + 1 }]
set rows [expr { int(floor(($die_height - $pad) / $pitch)) + 1 }]
set x0 [expr { ($die_width - ($columns - 1) * $pitch) / 2.0 }]
set y0 [expr { ($die_height - ($rows - 1) * $pitch) / 2.0 }]

# Feed each pad at three points on every strap of its rail under the pad
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr { ($column + $row) % 2 ? "VSS" : "VDD" }]
    set x [expr { $x0 + $column * $pitch }]
    set y [expr { $y0 + $row * $pitch }]
    set pad_xmin [expr { round(($x - $pad / 2.0) * $dbu) }]
    set pad_xmax [expr { round(($x + $pad / 2.0) * $dbu) }]
    set fed 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap xmin ymin xmax ymax
      if { $xmin < $pad_xmin || $xmax > $pad_xmax } {
        continue
      }
      set strap_x [expr { ($xmin + $xmax) / 2.0 / $dbu }]
      foreach offset [list [expr { -$pad / 3.0 }] 0 [expr { $pad / 3.0 }]] {
        set point_y [expr { $y + $offset }]
        if { $point_y * $dbu < $ymin || $point_y * $dbu > $ymax } {
          continue
        }
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        set fed 1
      }
    }
    if { !$fed } {
      utl::error FLW 912 [format "Bump at %.1f %.1f has no %s strap under it." $x $y $net_name]
    }
    dict incr bumps $net_name
  }
}

set file_name $::env(RESULTS_DIR)/power_sources.toml
set out [open $file_name w]
puts $out [format "# %d columns by %d rows of %g um bumps at a %g um pitch, the first centred at %.3f %.3f um." \
  $columns $rows $pad $pitch $x0 $y0]
puts $out "# A bump is VDD where its column and row add up to an even number, else VSS."
puts $out "# Each bump feeds three points on every M9 strap of its rail under the bump."
puts $out {[power]}
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \["
  puts $out "  [join [dict get $points $net_name] ",\n  "]"
  puts $out "\]"
}
close $out
puts [format "Bumps: %d VDD and %d VSS, %d and %d source points in %s" \
  [dict get $bumps VDD] [dict get $bumps VSS] [llength [dict get $points VDD]] \
  [llength [dict get $points VSS]] $file_name]
