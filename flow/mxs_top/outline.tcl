# Top outline from the slice abstract

set slice_master [[ord::get_db] findMaster mxs_slice]
if { $slice_master == "NULL" } {
  utl::error FLW 901 "No mxs_slice abstract is loaded."
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]

# Keep one row free along the south and north edges, where a rail would lie
# on the die edge and take no via. Slices stack from the first M4 track
# above it, each on the M4 pitch so that mirrored pins stay on track.
set row_height 0.27
set track_base [expr { ceil($row_height / 0.048) * 0.048 }]
set row_pitch [expr { ceil($slice_height / 0.048) * 0.048 }]
set die_width [expr { 2 * $::env(TOP_STRIP_WIDTH) + 2 * $slice_width + $::env(TOP_SPINE_WIDTH) }]
set die_height [expr { 2 * $track_base + 3 * $row_pitch + $slice_height }]

# Round the outline up to the placement site
set die_width [expr { ceil($die_width / 0.054) * 0.054 }]
set die_height [expr { ceil($die_height / $row_height) * $row_height }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $row_height $die_width [expr { $die_height - $row_height }]]
puts [format "Slice %.3f x %.3f um, top outline %.3f x %.3f um" \
  $slice_width $slice_height $die_width $die_height]
