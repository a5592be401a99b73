# Spine placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]

# Find the spine between the slice columns, and the seam between rows 1 and 2
set core_middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set core_middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set spine_west [$core xMin]
set spine_east [$core xMax]
set seam_low [$core yMin]
set seam_high [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "mxs_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { ([$box xMin] + [$box xMax]) / 2 < $core_middle_x } {
    set spine_west [expr { max($spine_west, [$box xMax] + $halo) }]
  } else {
    set spine_east [expr { min($spine_east, [$box xMin] - $halo) }]
  }
  if { ([$box yMin] + [$box yMax]) / 2 < $core_middle_y } {
    set seam_low [expr { max($seam_low, [$box yMax]) }]
  } else {
    set seam_high [expr { min($seam_high, [$box yMin]) }]
  }
}
set seam [expr { ($seam_low + $seam_high) / 2 }]

# Bind every instance under the given modules to a region. Global placement
# keeps them inside, and release_guides.tcl removes the region after it.
proc add_guide { name xmin ymin xmax ymax prefixes } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $xmin $ymin $xmax $ymax
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if { [string first $prefix [$inst getName]] == 0 } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if { $members == 0 } {
    utl::error FLW 921 "Region $name holds no cell."
  }
  puts [format "Region %s: %d cells in %.1f x %.1f um at %.1f %.1f" $name $members \
    [expr { ($xmax - $xmin) / double($dbu) }] [expr { ($ymax - $ymin) / double($dbu) }] \
    [expr { $xmin / double($dbu) }] [expr { $ymin / double($dbu) }]]
}

# Root clock gate, reset synchronizers and the APB interface at the south end
set south_height [expr { round($::env(TOP_SOUTH_HEIGHT) * $dbu) }]
add_guide spine_south $spine_west [$core yMin] $spine_east [expr { [$core yMin] + $south_height }] \
  {u_spine/u_clock_control/ u_spine/u_reset_control/ u_spine/u_apb_slave/ u_spine/u_register_bridge/}

# Arbiters and crossbar astride the seam between rows 1 and 2
set centre_half [expr { round($::env(TOP_CENTRE_HEIGHT) * $dbu / 2) }]
add_guide spine_centre $spine_west [expr { $seam - $centre_half }] \
  $spine_east [expr { $seam + $centre_half }] {u_spine/u_scheduler/ u_spine/u_crossbar/}
