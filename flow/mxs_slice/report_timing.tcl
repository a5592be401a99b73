# Timing of a placed slice in functional mode

# Load the stage at both corners with the committed constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(MXS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report worst and total negative slack at each corner
foreach corner $::env(CORNERS) {
  foreach check {max min} {
    set scene [sta::find_scene $corner]
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    puts [format "corner %s %s: worst slack %.1f ps, total negative slack %.1f ps" \
      $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $total]
  }
}

# List the worst setup endpoints and path at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1

# Count cells by threshold voltage
set flavors [dict create]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
    incr cells
  }
}
dict for {flavor count} $flavors {
  puts [format "threshold %s: %d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}

# Check the constraints
check_setup -verbose
