# Insertion delay from the clk port

set insertion_limit 595.0
set skew_target 30.0

# Collect the flip-flop and SRAM clock pins on clk. Clock gates are part of
# the tree and are left out.
set clock_pins [all_registers -edge_triggered -clock_pins -clock clk]
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set clock_pins [concat $clock_pins [get_pins -of_objects $memories -filter "name == clk"]]
if {[llength $memories] != 96} {
  cannot_run "found [llength $memories] SRAMs, not 96"
}

# Take the late rise arrival at each pin, which holds the source latency,
# the tree and the 5% late derate
set latency {}
set groups {}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    cannot_run "no clock arrival at $name"
  }
  set instance [get_full_name [sta::Pin_instance $pin]]
  if {[dict exists $latency $instance]} continue
  dict set latency $instance $arrival
  set group spine
  regexp {^(u_slice_\d+)/} $name -> group
  dict lappend groups $group $arrival
}

# Minimum, mean and maximum of each level
set worst 0.0
set insertion_report [open $reports/insertion.rpt w]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set high [tcl::mathfunc::max {*}$values]
  set line [format "flat: insertion %s registers %d min %.1f mean %.1f max %.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
  puts $line
  puts $insertion_report $line
  set worst [expr {max($worst, $high)}]
}

# Keep every register's latency, latest first
foreach {instance arrival} [lsort -stride 2 -index 1 -real -decreasing $latency] {
  puts $insertion_report [format "%8.1f %s" $arrival $instance]
}
close $insertion_report

# Skew between launch and capture registers of the two halves of the
# request and grant loop, capture minus launch
foreach {half through} {
  request {u_slice_*/req_valid* u_slice_*/req_stamp*}
  grant {u_slice_*/grant* u_slice_*/sched_free*}
} {
  set skews {}
  foreach path [find_timing_paths -path_delay max -through [get_pins $through] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set launch [get_full_name [sta::Pin_instance [get_property $path startpoint]]]
    set capture [get_full_name [sta::Pin_instance [get_property $path endpoint]]]
    if {[dict exists $latency $launch] && [dict exists $latency $capture]} {
      lappend skews [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
    }
  }
  if {![llength $skews]} {
    cannot_run "no register pairs on the $half half"
  }
  set low [tcl::mathfunc::min {*}$skews]
  set high [tcl::mathfunc::max {*}$skews]
  puts [format "flat: skew %s paths %d min %.1f max %.1f%s" $half [llength $skews] $low $high \
    [expr {max(abs($low), abs($high)) > $skew_target ? " over the $skew_target ps target" : ""}]]
}

# A latency over the limit is a finding
puts [format "flat: insertion worst %.1f limit %.1f" $worst $insertion_limit]
if {$worst > $insertion_limit} {
  set finding 1
}
