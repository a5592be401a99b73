# Clock tree top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::tap_cell BUFx24_ASAP7_75t_L
set ::pad_cell BUFx4f_ASAP7_75t_L
set memory_cell BUFx12f_ASAP7_75t_L

# Branches: the gates and free groups, all on the clock net for now
set clock_net [$block findNet clk]
set branch_sinks {}
set branch_inputs {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  dict set branch_sinks [$inst getName] [registers_below $inst]
  dict set branch_inputs [$inst getName] $iterm
}
utl::info FLW 950 "Clock top: [dict size $branch_inputs] branches"

# Group the branches by place, one group to a tap, with k-means seeded along
# the list
set tap_count 4
set points {}
dict for {name iterm} $branch_inputs {
  lappend points [list $name {*}[place_of [$iterm getInst]]]
}
set centres {}
for {set index 0} {$index < $tap_count} {incr index} {
  lappend centres [lrange [lindex $points [expr {$index * [llength $points] / $tap_count}]] 1 2]
}
for {set round 0} {$round < 20} {incr round} {
  set members [lrepeat $tap_count {}]
  foreach point $points {
    lassign $point name x y
    set best 0
    set best_distance inf
    set index 0
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset members $best [concat [lindex $members $best] [list $point]]
  }
  set centres {}
  foreach group $members {
    set count [expr {max(1, [llength $group])}]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# Put the root buffer at the clock pin. The pin's driver outside is weak, so
# the root takes the long trunk wires instead.
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set root [sta::sta_to_db_inst [insert_buffer -net clk -buffer_cell $::tap_cell \
  -location [list [expr {$pin_x / double($dbu) + 1.0}] [expr {$pin_y / double($dbu)}]] \
  -buffer_name clock_root -net_name clock_root_net]]
set root_net [[$root findITerm Y] getNet]

# Insert a tap buffer at the centre of each group
set taps {}
foreach group $members centre $centres {
  if {[llength $group] == 0} continue
  set pins [lmap point $group { pin_of [dict get $branch_inputs [lindex $point 0]] }]
  set tap [sta::sta_to_db_inst [insert_buffer -net [$root_net getName] -load_pins $pins \
    -buffer_cell $::tap_cell -location $centre -buffer_name clock_tap -net_name clock_tap_net]]
  lappend taps $tap
  utl::info FLW 952 [format "Clock tap %s: %d branches at (%.1f, %.1f)" [$tap getName] \
    [llength $group] {*}$centre]
}
set_propagated_clock [all_clocks]
settle

# Pad the early branches up to the latest
set arrivals [lmap pins [dict values $branch_sinks] { mean_arrival $pins }]
set target [tcl::mathfunc::max {*}$arrivals]
for {set round 0} {$round < 10} {incr round} {
  set padded [pad_early $branch_inputs $branch_sinks $target]
  if {$padded == 0} break
  settle
  set arrivals [lmap pins [dict values $branch_sinks] { mean_arrival $pins }]
  utl::info FLW 953 [format "Branch pads, round %d: %d, arrivals %.1f to %.1f ps, target %.1f" \
    $round $padded [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}

# Pad the early leaves inside the gates' trees the same way, so that a wide
# tree does not spread its registers around the branch's mean
set leaf_sinks {}
set leaf_inputs {}
dict for {name iterm} $branch_inputs {
  set pending [list [$block findInst $name]]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [[$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]] getNet]
    set registers 0
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master findMTerm GCLK] eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
        incr registers
      } elseif {[$master findMTerm A] ne "NULL"} {
        lappend pending [$load getInst]
      }
    }
    if {$registers > 0 && [$inst findITerm A] ne "NULL" && ![string match clock_free* [$inst getName]]} {
      dict set leaf_sinks [$inst getName] [registers_below $inst]
      dict set leaf_inputs [$inst getName] [$inst findITerm A]
    }
  }
}
for {set round 0} {$round < 4} {incr round} {
  set padded [pad_early $leaf_inputs $leaf_sinks $target]
  if {$padded == 0} break
  settle
  utl::info FLW 954 "Leaf pads, round $round: $padded"
}

# Clock the memories from a tap of their own on the root, through a buffer
# each, well ahead of the registers. The memories need 50 ps of hold at every
# corner, and an early clock gives it back at no cost, since the paths into a
# memory have over 400 ps of setup slack at the slow corner.
set memory_sinks {}
set memory_inputs {}
set memory_pins {}
set sum_x 0.0
set sum_y 0.0
foreach memory $::memory_clocks {
  set clock_pin [$memory findITerm clk]
  $clock_pin connect $root_net
  lappend memory_pins [pin_of $clock_pin]
  dict set memory_sinks [$memory getName] [list [pin_of $clock_pin]]
  lassign [pin_place $clock_pin] x y
  set sum_x [expr {$sum_x + $x / [llength $::memory_clocks]}]
  set sum_y [expr {$sum_y + $y / [llength $::memory_clocks]}]
}

# Centre the memory tap on the nearest M5 supply strap. It is the largest
# load on the rails of bank channel 0, where one strap pair passes, and at
# the pins' centre it drew a 0.674% drop through 1.9 um of rail.
set tap_width [expr {[[[ord::get_db] findMaster $::tap_cell] getWidth] / double($dbu)}]
set strap_x $sum_x
set strap_distance inf
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
    if {[$wire yMin] > $sum_y * $dbu || [$wire yMax] < $sum_y * $dbu} continue
    set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    if {abs($x - $sum_x) < $strap_distance} {
      set strap_distance [expr {abs($x - $sum_x)}]
      set strap_x $x
    }
  }
}
utl::info FLW 961 [format "Memory tap at x %.2f um, on the strap %.2f um from the pins' centre" $strap_x $strap_distance]
estimate_parasitics -placement
set memory_tap [sta::sta_to_db_inst [insert_buffer -net [$root_net getName] -load_pins $memory_pins \
  -buffer_cell $::tap_cell -location [list [expr {$strap_x - $tap_width / 2.0}] $sum_y] -buffer_name clock_memory_tap \
  -net_name clock_memory_tap_net]]
foreach memory $::memory_clocks {
  insert_buffer -load_pins [pin_of [$memory findITerm clk]] -buffer_cell $memory_cell \
    -location [pin_place [$memory findITerm clk]] -buffer_name clock_memory -net_name clock_memory_net
  dict set memory_inputs [$memory getName] [$memory findITerm clk]
}
settle
for {set round 0} {$round < 6} {incr round} {
  if {[pad_early $memory_inputs $memory_sinks [expr {$target - 100.0}]] == 0} break
  settle
}

# Route globally and pad again by the routed wires. The trunk and the gates'
# trees detour around the banks and the memory column, which the placement
# estimate does not see. Routed arrivals came out 30 ps later on average and
# up to 60 ps later on the long branches.
source $::env(FLOW_DIR)/global_route.tcl
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set arrivals [lmap pins [dict values $branch_sinks] { mean_arrival $pins }]
set target [tcl::mathfunc::max {*}$arrivals]
utl::info FLW 958 [format "Routed branch arrivals %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] $target]
foreach {kind inputs sinks} [list branch $branch_inputs $branch_sinks leaf $leaf_inputs $leaf_sinks] {
  for {set round 0} {$round < 6} {incr round} {
    global_route -start_incremental
    set padded [pad_early $inputs $sinks $target]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {$padded == 0} break
    utl::info FLW 959 "Routed $kind pads, round $round: $padded"
  }
}

# Report the arrivals
dict for {name pins} $branch_sinks {
  utl::info FLW 955 [format "Branch %-44s %4d registers, %.1f ps" $name [llength $pins] [mean_arrival $pins]]
}
dict for {name pins} $memory_sinks {
  utl::info FLW 956 [format "Memory %-44s %.1f ps" $name [mean_arrival $pins]]
}
set arrivals {}
dict for {name pins} $branch_sinks {
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
utl::info FLW 957 [format "Register arrivals %.1f to %.1f ps at the slow corner, target %.1f" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
