# Slice stage report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Take parasitics as the stage knows them: extracted once routed, from the
# global routes before that, from placement before that
proc stage_parasitics {stage} {
  if {$stage eq "6_final"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  } elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
if {$stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
} elseif {![string match 5_* $stage]} {
  set_wire_rc -clock -layers {M4 M5}
}

# Read the committed constraints twice, so that the port budgets count from
# the tree as these parasitics time it, then take the parasitics once more
# for the port loads that the constraints set
set ::clock_tree_built 1
read_sdc $::env(MXS_SDC)
stage_parasitics $stage
read_sdc $::env(MXS_SDC)
stage_parasitics $stage
puts "parasitics: $stage"

# Worst and total negative slack at each corner
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach check {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" \
      $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $total]
  }
}

# Clock arrival at the registers, midway between early and late, as the
# port budgets count it
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set times {}
dict for {pin corners} $latencies {
  dict for {corner time} $corners {
    dict lappend times $corner [expr {$time * 1e12}]
  }
}
dict for {corner values} $times {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $mean [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Worst paths at the slow corner, setup, and at the fast corner, hold
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {cap fanout slew} -digits 1

# Size, threshold voltages and clock cells
report_design_area
set flavors [dict create]
set cells 0
set clock_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
    dict incr flavors $flavor
    incr cells
  }
  if {[regexp {^(clock_|clkbuf_)} [$inst getName]]} {
    incr clock_cells
  }
}
dict for {flavor count} $flavors {
  puts [format "threshold %s: %d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
puts "standard cells: $cells, clock tree cells: $clock_cells"

# Power with the tool's default activity, at the slow corner
report_power -scene slow
