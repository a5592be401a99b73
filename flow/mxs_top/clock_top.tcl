# Top clock tree top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::tap_cell BUFx24_ASAP7_75t_L
set ::pad_cell BUFx4f_ASAP7_75t_L
set trunk_cell BUFx24_ASAP7_75t_SL
set gated_net [$block findNet $::top_gated_net]
set root_gate [$block findInst $::top_root_gate]

# Read the slices' mean register latency behind their clock pin, at the
# slow and the fast corner
proc read_slice_latency {corner} {
  set latency_file [open $::env(TOP_SLICE_VIEWS)/mxs_slice_${corner}_clock.txt r]
  lassign [gets $latency_file] key latency
  close $latency_file
  return $latency
}
set slice_latency [read_slice_latency slow]
set slice_latency_fast [read_slice_latency fast]
utl::info FLW 983 "Slice register latency behind the clock pin: $slice_latency ps at SS, $slice_latency_fast ps at FF"

# Mean early arrival over both corners, which is the fast corner's
proc mean_arrival_fast {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Repeat the wire into an instance's input every 120 um, back towards x y
proc repeat_towards {inst x y cell} {
  lassign [place_of $inst] to_x to_y
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set steps [expr {int($length / 120.0)}]
  set next $inst
  set repeaters {}
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {$step * 120.0 / $length}]
    set next [sta::sta_to_db_inst [insert_buffer -load_pins [list [pin_of [$next findITerm A]]] \
      -buffer_cell $cell \
      -location [list [expr {$to_x + ($x - $to_x) * $fraction}] [expr {$to_y + ($y - $to_y) * $fraction}]] \
      -buffer_name clock_repeater -net_name clock_repeater_net]]
    lappend repeaters $next
  }
  return $repeaters
}

# Branches on the gated and ungated nets: the spine's gates and leaf groups
set branch_sinks {}
set branch_inputs {}
foreach net [list $gated_net [$block findNet clk]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $root_gate} continue
    dict set branch_sinks [$inst getName] [registers_below $inst]
    dict set branch_inputs [$inst getName] $iterm
  }
}
utl::info FLW 984 "Spine clock branches: [dict size $branch_inputs]"

set ungated_net [[[$root_gate findITerm CLK] getNet] getName]

# Give the spine's branches a tap on each net, so that the root gate and
# the clock pin drive two loads each
set spine_taps {}
foreach net [list $gated_net [$block findNet $ungated_net]] {
  set names {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $branch_inputs $name]} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [place_of [[dict get $branch_inputs $name] getInst]] x y
    set sum_x [expr {$sum_x + $x / [llength $names]}]
    set sum_y [expr {$sum_y + $y / [llength $names]}]
  }
  set tap [sta::sta_to_db_inst [insert_buffer -net [$net getName] \
    -load_pins [lmap name $names { pin_of [dict get $branch_inputs $name] }] \
    -buffer_cell $::tap_cell -location [list $sum_x $sum_y] -buffer_name clock_spine -net_name clock_spine_net]]
  dict set spine_taps [$net getName] [list $tap $names]
}

# Feed the ungated tap from a buffer beside the root gate, through
# repeaters, so that the root gate's own clock input sees a short wire
lassign [dict get $spine_taps $ungated_net] ungated_tap
lassign [place_of $root_gate] root_x root_y
set feed [sta::sta_to_db_inst [insert_buffer -load_pins [list [pin_of [$ungated_tap findITerm A]]] \
  -buffer_cell $::tap_cell -location [list $root_x $root_y] -buffer_name clock_feed -net_name clock_feed_net]]
repeat_towards $ungated_tap $root_x $root_y $::tap_cell
settle

# Lay the H-tree for the slices up the middle of the spine. Rows 1 and 2
# meet at the centre, and each half feeds its two rows from the seam
# between them, so that every slice pin is as far from the root as any other.
set rows {}
foreach slice $::slice_clocks {
  set pin [$slice findITerm clk]
  $pin connect $gated_net
  lassign [pin_place $pin] x y
  dict lappend rows [format %.1f $y] $pin
}
estimate_parasitics -placement
set row_ys [lsort -real [dict keys $rows]]
if {[llength $row_ys] != 4} {
  utl::error FLW 985 "Slice clock pins lie in [llength $row_ys] rows, not 4"
}
set spine_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set spine_y_mid [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
set row_taps {}
foreach y $row_ys {
  set pins [lmap iterm [dict get $rows $y] { pin_of $iterm }]
  lappend row_taps [sta::sta_to_db_inst [insert_buffer -net [$gated_net getName] -load_pins $pins \
    -buffer_cell $trunk_cell -location [list $spine_x $y] -buffer_name clock_row -net_name clock_row_net]]
}
set seams {}
foreach {low high} $row_taps {
  set y [expr {([lindex [place_of $low] 1] + [lindex [place_of $high] 1]) / 2.0}]
  lappend seams [sta::sta_to_db_inst [insert_buffer -net [$gated_net getName] \
    -load_pins [list [pin_of [$low findITerm A]] [pin_of [$high findITerm A]]] \
    -buffer_cell $trunk_cell -location [list $spine_x $y] -buffer_name clock_seam -net_name clock_seam_net]]
}
set centre_y [expr {([lindex [place_of [lindex $seams 0]] 1] + [lindex [place_of [lindex $seams 1]] 1]) / 2.0}]
set centre [sta::sta_to_db_inst [insert_buffer -net [$gated_net getName] \
  -load_pins [lmap seam $seams { pin_of [$seam findITerm A] }] \
  -buffer_cell $trunk_cell -location [list $spine_x $centre_y] -buffer_name clock_centre -net_name clock_centre_net]]

# Repeat the trunk from the root gate to the centre, the first repeater
# beside the gate
set trunk [repeat_towards $centre $spine_x $root_y $trunk_cell]
set first [expr {[llength $trunk] ? [lindex $trunk end] : $centre}]
if {abs([lindex [place_of $first] 1] - $root_y) > 10.0} {
  lappend trunk [sta::sta_to_db_inst [insert_buffer -load_pins [list [pin_of [$first findITerm A]]] \
    -buffer_cell $trunk_cell -location [list $spine_x $root_y] -buffer_name clock_trunk -net_name clock_trunk_net]]
}

# Hang the gated tap beside the centre, where the spine's gates are, so
# that the root gate drives the trunk alone
lassign [dict get $spine_taps [$gated_net getName]] gated_tap
set gated_input [$gated_tap findITerm A]
$gated_input disconnect
$gated_input connect [[$centre findITerm A] getNet]

# Feed the gated tap through a buffer of its own beside the centre, so that
# its delay chain never hangs wire on the trunk. In run 3 a chain that ended
# 120 um away moved the slice pins from 316.4 to 343.1 ps.
insert_buffer -load_pins [list [pin_of $gated_input]] -buffer_cell $::tap_cell \
  -location [place_of $centre] -buffer_name clock_gated_feed -net_name clock_gated_feed_net
estimate_parasitics -placement
set_propagated_clock [all_clocks]
settle

# Report the arrival along the trunk
foreach inst [concat [list $root_gate] [lreverse $trunk] [list $centre] $seams $row_taps] {
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
  utl::info FLW 994 [format "Trunk %-40s at (%.1f, %.1f): %.1f ps" [$inst getName] {*}[place_of $inst] \
    [get_property [get_pins "[$inst getName]/$output"] arrival_max_rise]]
}

# The slices' registers set the target for the spine's own, at both corners
set slice_pins [lmap slice $::slice_clocks { pin_of [$slice findITerm clk] }]
set pin_arrival [mean_arrival $slice_pins]
set target [expr {$pin_arrival + $slice_latency}]
set target_fast [expr {[mean_arrival_fast $slice_pins] + $slice_latency_fast}]
utl::info FLW 986 [format "Slice clock pins at %.1f ps, their registers at %.1f ps (FF %.1f ps)" \
  $pin_arrival $target $target_fast]

# Delay each spine tap in steps until its branches come within a pad of
# the target. A slice's tree is mostly wire and large buffers, and keeps
# about 0.6 of its SS delay at FF, while a small buffer beside the tap keeps
# about a third. So a step is either a large buffer 120 um away, whose wire
# scales like the slice's tree, or a small buffer beside the tap, and the
# step taken is the one that keeps the gaps to both corners' targets in
# proportion.
dict for {net_name entry} $spine_taps {
  lassign $entry tap names
  set sinks [concat {*}[lmap name $names { dict get $branch_sinks $name }]]
  lassign [place_of $tap] home_x home_y
  set away 0
  set wire_steps 0

  # Step sizes, updated from what each step measures. A wire step that
  # would overshoot by more than a quarter of itself gives way to a pad,
  # since in run 3 the last wire step left the gated branches 63 ps late.
  set wire_delay 60.0
  set pad_delay 20.0
  for {set step 0} {$step < 24} {incr step} {
    set target [expr {[mean_arrival $slice_pins] + $slice_latency}]
    set target_fast [expr {[mean_arrival_fast $slice_pins] + $slice_latency_fast}]
    set before [mean_arrival $sinks]
    set gap [expr {$target - $before}]
    set gap_fast [expr {$target_fast - [mean_arrival_fast $sinks]}]
    if {$gap < 0.5 * $pad_delay} break
    set wire [expr {$gap_fast > 0.45 * $gap && $gap > 0.75 * $wire_delay}]
    if {$wire} {
      set away [expr {!$away}]
      set cell $::tap_cell
      set location [list $home_x [expr {$home_y + ($away ? 120.0 : 0.0) * ($home_y > $spine_y_mid ? -1 : 1)}]]
      incr wire_steps
    } else {
      set cell $::pad_cell
      set location [place_of $tap]
    }
    set tap [sta::sta_to_db_inst [insert_buffer -load_pins [list [pin_of [$tap findITerm A]]] \
      -buffer_cell $cell -location $location -buffer_name clock_delay -net_name clock_delay_net]]
    settle
    set measured [expr {[mean_arrival $sinks] - $before}]
    if {$wire} {
      set wire_delay $measured
    } else {
      set pad_delay $measured
    }
  }
  utl::info FLW 987 [format "Net %s: %d branches at %.1f ps (FF %.1f ps) after %d delay steps, %d of them wire" \
    $net_name [llength $names] [mean_arrival $sinks] [mean_arrival_fast $sinks] $step $wire_steps]
}

# Move each branch that ends over 30 ps late up its tap's delay chain, to
# the first net whose arrival brings it within 10 ps of the target. The
# register bridge's gates lie far from the gated tap, and in the trial from
# run 3's placement their registers were 70 ps later than the rest.
set target [expr {[mean_arrival $slice_pins] + $slice_latency}]
set moved 0
dict for {net_name entry} $spine_taps {
  lassign $entry tap names
  set chain {}
  set driver $tap
  while {1} {
    set input_net [[$driver findITerm A] getNet]
    set driver NULL
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clock_delay* [$driver getName]]} break
    lappend chain $input_net $driver
  }
  foreach name $names {
    set input [dict get $branch_inputs $name]
    set sinks [dict get $branch_sinks $name]
    set late [expr {[mean_arrival $sinks] - $target}]
    if {$late < 30.0} continue
    set behind [expr {[mean_arrival $sinks] - [get_property [pin_of $input] arrival_max_rise]}]
    foreach {net driver} $chain {
      set arrival [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + $behind}]
      if {$arrival < $target + 10.0} {
        $input disconnect
        $input connect $net
        incr moved
        utl::info FLW 990 [format "Branch %s from %.1f ps late to the output of %s, about %.1f ps" \
          $name $late [$driver getName] $arrival]
        break
      }
    }
  }
}
if {$moved} {
  settle
}

# Pad the early branches up to the target, taken again from the slice pins
set target [expr {[mean_arrival $slice_pins] + $slice_latency}]
set target_fast [expr {[mean_arrival_fast $slice_pins] + $slice_latency_fast}]
utl::info FLW 989 [format "Slice clock pins at %.1f ps after the delay steps, their registers at %.1f ps (FF %.1f ps)" \
  [mean_arrival $slice_pins] $target $target_fast]
for {set round 0} {$round < 10} {incr round} {
  set padded [pad_early $branch_inputs $branch_sinks $target]
  if {$padded == 0} break
  settle
  utl::info FLW 988 "Branch pads, round $round: $padded"
}

# Report the arrivals
foreach pin $slice_pins {
  utl::info FLW 991 [format "Slice pin %-24s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
dict for {name pins} $branch_sinks {
  utl::info FLW 992 [format "Branch %-60s %4d registers, %.1f ps" $name [llength $pins] [mean_arrival $pins]]
}
set arrivals {}
dict for {name pins} $branch_sinks {
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
utl::info FLW 993 [format "Spine register arrivals %.1f to %.1f ps at the slow corner, target %.1f" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
set all_sinks [concat {*}[dict values $branch_sinks]]
utl::info FLW 997 [format "Fast corner: slice pins at %.1f ps, their registers at %.1f ps, spine registers at %.1f ps" \
  [mean_arrival_fast $slice_pins] $target_fast [mean_arrival_fast $all_sinks]]
