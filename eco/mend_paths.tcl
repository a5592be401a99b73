# Egress drain ECO: edit of a mend (make eco-slice-mend
# ECO_MEND_EDITS=eco/mend_paths.tcl), sourced by eco/stage.tcl after its
# snapshot of every cell's place, so that the cells it moves count as
# changed: they are legalized and their nets routed again with the
# repair's. It straightens the paths that miss setup at SS: a movable cell
# on such a path whose place adds more than ECO_MEND_DETOUR um (default 10)
# to the way from its driver on the path to its load on the path goes to
# the middle of the two. Run 11's route left the free list gate's enable at
# -53.2 ps with a buffer 60 um away from the gates on both sides of it,
# drawn there by other loads of its net (runs/eco_slice_5.rst).

set detour_limit [expr {[info exists ::env(ECO_MEND_DETOUR)] ? $::env(ECO_MEND_DETOUR) : 10.0}]
set path_block [ord::get_db_block]
set path_dbu [$path_block getDbUnitsPerMicron]

proc path_movable {inst} {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  return [regexp {^(_[0-9]+_|eco_cell_[0-9]+|hold[0-9]+|place[0-9]+|rebuffer[0-9]+|split[0-9]+|slew_split[0-9]+)$} [$inst getName]]
}

proc pin_point {db_pin} {
  lassign [$db_pin getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set moved_cells [dict create]
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -slack_max 0]
foreach path_end $paths {
  set db_pins {}
  foreach pin [[$path_end path] pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && $db_pin ne ""} {
      lappend db_pins $db_pin
    }
  }
  # Pins alternate: a cell's input on the path, then its output
  for {set i 1} {$i + 2 < [llength $db_pins]} {incr i} {
    set in_pin [lindex $db_pins $i]
    set out_pin [lindex $db_pins [expr {$i + 1}]]
    set inst [$in_pin getInst]
    if {[$out_pin getInst] ne $inst || [dict exists $moved_cells [$inst getName]] || ![path_movable $inst]} continue
    set driver [pin_point [lindex $db_pins [expr {$i - 1}]]]
    set load [pin_point [lindex $db_pins [expr {$i + 2}]]]
    set here [pin_point $out_pin]
    set detour [expr {([distance $driver $here] + [distance $here $load] - [distance $driver $load]) / double($path_dbu)}]
    if {$detour <= $detour_limit} continue
    set x [expr {([lindex $driver 0] + [lindex $load 0]) / 2}]
    set y [expr {([lindex $driver 1] + [lindex $load 1]) / 2}]
    $inst setLocation $x $y
    dict set moved_cells [$inst getName] 1
    utl::info FLW 1430 [format "%s moved to (%.1f, %.1f) um on the path to %s, %.1f um of detour" \
      [$inst getName] [expr {$x / double($path_dbu)}] [expr {$y / double($path_dbu)}] \
      [get_full_name [$path_end pin]] $detour]
  }
}
utl::info FLW 1431 "[dict size $moved_cells] cells moved onto the failing setup paths of [llength $paths]"
