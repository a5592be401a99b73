# Flat timing across both levels

# Stop with status 2 when the run itself fails, so that the runner never
# takes a broken session for a timing result
proc cannot_run {message} {
  puts "flat: FAIL $message"
  exit 2
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
puts "flat: mode $mode, corner $corner"

# Check every input before the long reads
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC)]
set memory_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set memory_libraries [list $memory_dir/fakeram_256x128.lib $memory_dir/fakeram7_64x21.lib]
set libraries [concat $::env(FLAT_LIBERTY) $memory_libraries]
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  lappend inputs $::env(FLAT_EXTRA_SDC)
}
foreach file [concat $inputs $libraries] {
  if {![file readable $file]} {
    cannot_run "cannot read $file"
  }
}

# Kit cells first, so that the session takes their ps and fF units
puts "flat: reading [llength $libraries] Liberty files"
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    cannot_run "read_liberty $library: $message"
  }
}

# Link the slice netlist into all eight instances
puts "flat: reading $::env(FLAT_TOP_NETLIST) and $::env(FLAT_SLICE_NETLIST)"
if {[catch {
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_SLICE_NETLIST)
  link_design -no_black_boxes mxs_top
} linked] || $linked != 1 || ![sta::network_is_linked]} {
  cannot_run "mxs_top did not link, since a module or cell named in the netlists is missing (see the warnings above)"
}
set slices [lsort [lmap cell [get_cells -filter "ref_name == mxs_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} {
  cannot_run "found [llength $slices] mxs_slice instances, not 8"
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    cannot_run "$slice is linked to a Liberty cell, not to the slice netlist"
  }
}
puts "flat: linked [llength [get_cells -hierarchical *]] instances"

# Read the slice's parasitics under each instance, then the top's. The top's
# file is joined with the slice's across the slice pins (spef_stitch.py), and
# its joined nets replace the slice halves read before it.
proc read_parasitics {} {
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    cannot_run "read_spef $::env(FLAT_TOP_SPEF): $message"
  }
}
foreach slice $slices {
  if {[catch {read_spef -path $slice $::env(FLAT_SLICE_SPEF)} message]} {
    cannot_run "read_spef -path $slice $::env(FLAT_SLICE_SPEF): $message"
  }
}
read_parasitics
puts "flat: read parasitics of the top and of [llength $slices] slices"

# Count drivers of loaded nets that lack parasitics in full or in part. A
# port that drives nothing, such as an unused APB data bit, has no net to
# extract and is only counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
set unloaded 0
set section ""
set listing [open $reports/unannotated.rpt w]
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "unannotated" : "partial"}]
    puts $listing $line
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name] || $section eq ""} {
    puts $listing $line
    continue
  }
  set loads 0
  set driver [sta::find_pin $name]
  if {$driver ne "NULL"} {
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      incr loads [[$connected next] is_load]
    }
    $connected finish
  }
  if {$driver ne "NULL" && $loads == 0} {
    incr unloaded
    puts $listing " $name (no load)"
  } else {
    incr $section
    puts $listing " $name"
  }
}
close $listing
if {$section eq ""} {
  cannot_run "no parasitic annotation report: $annotation"
}
puts "flat: parasitics unannotated $unannotated partial $partial unloaded $unloaded"
if {$unannotated > 0 || $partial > 0} {
  cannot_run "$unannotated drivers without parasitics and $partial only in part, listed in $reports/unannotated.rpt"
}

# The SDC measures the mean clock arrival for the port budgets, so the
# clocks are propagated before it is read. It also sets the 5% OCV derates
# and the SRAMs' 10%, which are not repeated here.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  cannot_run "read_sdc $::env(FLAT_SDC): $message"
}
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  puts "flat: adding $::env(FLAT_EXTRA_SDC)"
  if {[catch {read_sdc $::env(FLAT_EXTRA_SDC)} message]} {
    cannot_run "read_sdc $::env(FLAT_EXTRA_SDC): $message"
  }
}
set_propagated_clock [all_clocks]

# Read the top's parasitics again, because port loads set after them are
# timed wrongly until they are read once more
read_parasitics

# Slack figures and the worst paths of each check
set finding 0
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  if {$worst > 1e20} {
    cannot_run "no $check path is constrained"
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set failing [sta::endpoint_violation_count $delay]
  puts [format "flat: %s wns %.1f tns %.1f violations %d" $check $worst $total $failing]
  if {$worst < 0} {
    set finding 1
  }

  foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count 3 \
      -endpoint_path_count 1 -sort_by_slack] 0 2] {
    puts [format "flat: path %s %.1f %s -> %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  sta::redirect_file_begin $reports/$check.rpt
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $delay -fields {slew capacitance fanout} -digits 1
  sta::redirect_file_end
}

# Insertion delay in the session that carries it
if {[info exists ::env(FLAT_INSERTION)] && $::env(FLAT_INSERTION)} {
  source [file dirname [info script]]/insertion_delay.tcl
}

# Report negative slack or a long insertion delay as a finding
puts "flat: verdict [expr {$finding ? {finding} : {pass}}]"
exit $finding
