# Top stage timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

set stage $::env(REPORT_STAGE)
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
}

# Time the functional mode as sign-off does, with scan_en held low, and
# with propagated clocks once the tree is built
unset -nocomplain ::env(MXS_SCAN_EN_FREE)
if {![string match {[123]_*} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
stage_parasitics $stage

# Summary at each corner
foreach corner $::env(CORNERS) {
  foreach check {max min} {
    set scene [sta::find_scene $corner]
    set slack [sta::worst_slack_scene $scene $check]
    set total [sta::total_negative_slack_scene_cmd $scene $check]
    puts [format "corner %s %s: worst slack %.1f ps, total negative slack %.1f ps" \
      $corner [expr { $check eq "max" ? "setup" : "hold" }] \
      [sta::time_sta_ui $slack] [sta::time_sta_ui $total]]
  }
}

# Worst setup path of each part of the design at the slow corner
proc report_part { part args } {
  set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -group_path_count 1000 -endpoint_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    puts [format "%-22s no path" $part]
    return
  }
  set failing 0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      incr failing
      set total [expr { $total + $slack }]
    }
  }
  set worst [lindex $paths 0]
  puts [format "%-22s worst %7.1f ps, %5d of %5d endpoints failing, total %9.1f ps, %s -> %s" \
    $part [get_property $worst slack] $failing [llength $paths] $total \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set slices [get_cells u_slice_*]
report_part "request half" -through [get_pins -of_objects $slices -filter "name =~ req_*"]
report_part "grant half" -to [get_pins -of_objects $slices -filter "name =~ grant* || name =~ sched_*"]
report_part "crossbar in" -from [get_pins -of_objects $slices -filter "name =~ xbar_tx_*"]
report_part "crossbar spine" -from [get_cells u_spine/u_crossbar/*] -to [get_cells u_spine/u_crossbar/*]
report_part "crossbar out" -to [get_pins -of_objects $slices -filter "name =~ xbar_rx_*"]
report_part "register bus" -through [get_pins -of_objects $slices -filter "name =~ reg_* || name =~ stat_* || name =~ cfg_*"]
report_part "ingress and credit in" -from [get_ports {ingress_valid* ingress_last* ingress_data* egress_credit*}]
report_part "ingress and egress out" -to [get_ports {ingress_ready* egress_valid* egress_last* egress_data*}]
report_part "APB ports" -from [get_ports apb_*]
report_part "APB ports out" -to [get_ports apb_*]
report_part "scan ports in" -from [get_ports {scan_en scan_in*}]
report_part "scan ports out" -to [get_ports scan_out*]
report_part "APB crossings" -from [get_clocks pclk] -to [get_clocks clk]
report_part "APB crossings back" -from [get_clocks clk] -to [get_clocks pclk]
report_part "all"

# Worst setup paths in detail
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1

# Measure the clock wire from the clk port through the root gate to each slice
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre_of { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
lassign [centre_of [[$block findBTerm clk] getBBox]] port_x port_y
set root_gate [lindex [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_root_gate*] 0]
lassign [centre_of [[$block findInst [get_full_name $root_gate]] getBBox]] gate_x gate_y
puts [format "Root clock gate at %.1f %.1f um, %.1f um from the clk port" \
  [expr { $gate_x / double($dbu) }] [expr { $gate_y / double($dbu) }] \
  [expr { (abs($gate_x - $port_x) + abs($gate_y - $port_y)) / double($dbu) }]]
foreach slice [lsort [lmap cell $slices { get_full_name $cell }]] {
  lassign [centre_of [[[$block findInst $slice] findITerm clk] getBBox]] pin_x pin_y
  puts [format "%s clock pin %.1f um from the root gate" $slice \
    [expr { (abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu) }]]
}

# Sanity of the constraints
check_setup -verbose
