# Egress drain ECO, threshold swap pass on the routed level: each cell on a
# path that misses setup at SS goes to its faster twin (RVT to LVT, LVT to
# SLVT) where that gains setup and hold at every corner keeps its floor, and
# the drivers of nets over the slew limit likewise. A twin has the same
# footprint and pins, so the routing and the extracted parasitics stand and
# the result is written as the same stage. Run by make after the repair
# route (eco/route.tcl) or the finish step (eco/finish.tcl), on the stage's
# 6_1_fill.odb and the parasitics that step extracted.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source [file dirname [file normalize [info script]]]/../flow/mxs_slice/eco_procs.tcl
set started [clock seconds]

# Hold at TT is judged too, as sign-off does. The top reads the slice's
# typical view, the slice its memories' one view.
set ::env(CORNERS) "slow fast typical"
if {[info exists ::env(TOP_SLICE_VIEWS)]} {
  set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(TOP_SLICE_VIEWS)/mxs_slice_typical.lib"
} else {
  set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(RESULTS_DIR)/6_1_fill.odb
set spef $::env(OBJECTS_DIR)/eco.spef
foreach input [list $database $spef] {
  if {![file exists $input]} {
    utl::error FLW 1390 "No $input to swap on"
  }
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
load_timing $spef
summarize "before swap"

# Hold floor at each corner: the margin of the stage's own hold repair, or
# the slack that the routed result already has where that is less
set hold_margin 10.0
set hold_floor [dict create]
foreach corner {fast typical slow} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  dict set hold_floor $corner [expr {min($hold_margin, $worst)}]
}

proc flavor_of {master_name} {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavor]} {
    return $flavor
  }
  return ""
}

# The faster or slower twin of a master, or NULL
proc faster_twin {master} {
  return [twin_toward $master {R L L SL SL {}}]
}
proc slower_twin {master} {
  return [twin_toward $master {SL L L R R {}}]
}
proc twin_toward {master order} {
  set flavor [flavor_of [$master getName]]
  if {$flavor eq "" || ![dict exists $order $flavor] || [dict get $order $flavor] eq ""} {
    return NULL
  }
  return [$::db findMaster [twin_name [$master getName] [dict get $order $flavor]]]
}

proc setup_figures {} {
  set scene [sta::find_scene slow]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}

proc hold_kept {} {
  dict for {corner floor} $::hold_floor {
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] < $floor - 1e-3} {
      return 0
    }
  }
  return 1
}

# Instances on the data part of the setup paths that miss at SS, the most
# shared first: from the endpoint's register back to the launching one
proc failing_path_cells {} {
  set counts [dict create]
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
               -endpoint_path_count 1 -slack_max 0]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      # A port has no instance: the path ends there
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} break
      dict incr counts [[$db_pin getInst] getName]
      if {[get_property $pin is_register_clock]} break
    }
  }
  set ordered {}
  dict for {name count} $counts {
    lappend ordered [list $name $count]
  }
  return [list [llength $paths] [lmap entry [lsort -integer -decreasing -index 1 $ordered] { lindex $entry 0 }]]
}

# Clock cells on the capture clock paths of the setup paths that miss at
# SS, those above the most failing endpoints first
proc failing_capture_clock_cells {} {
  set counts [dict create]
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
               -endpoint_path_count 1 -slack_max 0]
  foreach path_end $paths {
    set clock_path [$path_end target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} continue
    foreach pin [$clock_path pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} continue
      set inst [$db_pin getInst]
      if {[$inst isBlock] || [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} continue
      dict incr counts [$inst getName]
    }
  }
  set ordered {}
  dict for {name count} $counts {
    lappend ordered [list $name $count]
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $ordered] { lindex $entry 0 }]
}

# The insertion delay as the pass found it: the latest register clock
# arrival, and at a top the latest arrival at a hardened block's clock pin
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
set register_clocks {}
foreach pin [get_pins */CLK] {
  if {[get_property $pin is_register_clock]} {
    lappend register_clocks $pin
  }
}
set ::block_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::block_clocks [get_pins [$inst getName]/clk]
  }
}
set ::insertion_cap [latest_arrival $register_clocks]
set ::block_insertion_cap [latest_arrival $::block_clocks]
utl::info FLW 1394 [format "Latest clock arrival before the pass: %.1f ps at a register, %.1f ps at a block" \
  $::insertion_cap $::block_insertion_cap]

# A clock cell slowed for setup must leave every register below it, and
# every hardened block's clock pin, clocked no later than the latest one
# was before the pass, so that the insertion delay does not rise
proc insertion_kept {inst} {
  return [expr {[latest_arrival [registers_below $inst]] <= $::insertion_cap + 1e-3
    && [latest_arrival $::block_clocks] <= $::block_insertion_cap + 1e-3}]
}

# Swap one instance to its faster (or slower) twin and keep it if the test
# holds and no pin goes over the slew limit that was not
proc try_faster {inst test {direction faster}} {
  set master [$inst getMaster]
  set twin [${direction}_twin $master]
  if {$twin eq "NULL"} {
    return 0
  }
  set slew_count [sta::max_slew_violation_count]
  $inst swapMaster $twin
  # The test reads the figures against those last kept, which are renewed
  # only once every condition holds
  if {[sta::max_slew_violation_count] <= $slew_count && [hold_kept] && [{*}$test]
      && ($direction ne "slower" || [insertion_kept $inst])} {
    lassign [setup_figures] ::worst_before ::total_before
    set ::slew_before [sta::max_slew_violation_count]
    return 1
  }
  $inst swapMaster $master
  return 0
}

# A swap gains if the total negative slack at SS rises and the worst slack
# does not fall, or the worst rises and the total does not fall
proc setup_gained {} {
  lassign [setup_figures] worst total
  set total_up [expr {$total > $::total_before + 1e-3}]
  set total_kept [expr {$total >= $::total_before - 1e-3}]
  set worst_up [expr {$worst > $::worst_before + 1e-3}]
  set worst_kept [expr {$worst >= $::worst_before - 1e-3}]
  return [expr {($total_up && $worst_kept) || ($worst_up && $total_kept)}]
}

# Setup: rounds over the failing paths until none is left or a round keeps
# no swap. Each round first takes the data paths' cells to faster twins,
# then the clock cells above the failing endpoints to slower ones, which
# gives those registers' capture edge the time that their own launches
# spare (useful skew, where the test above finds it gains).
set swapped 0
set clock_swapped 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [failing_path_cells] failing names
  if {$failing == 0} break
  lassign [setup_figures] ::worst_before ::total_before
  set kept 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    incr kept [try_faster $inst setup_gained]
  }
  set clock_kept 0
  foreach name [failing_capture_clock_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    incr clock_kept [try_faster $inst setup_gained slower]
  }
  incr swapped $kept
  incr clock_swapped $clock_kept
  utl::info FLW 1391 [format "Swap round %d: %d failing endpoints, %d of %d cells on their paths to faster twins, %d clock cells to slower, setup at SS %.1f ps, total %.1f ps" \
    $round $failing $kept [llength $names] $clock_kept $::worst_before $::total_before]
  if {$kept + $clock_kept == 0} break
}

# Slew: the drivers of nets over the limit, where a faster twin lowers the
# count of pins over it without losing setup
proc slew_gained {} {
  lassign [setup_figures] worst total
  return [expr {[sta::max_slew_violation_count] < $::slew_before && $total >= $::total_before - 1e-3}]
}
set ::slew_before [sta::max_slew_violation_count]
lassign [setup_figures] ::worst_before ::total_before
set slew_swapped 0
foreach sta_net [nets_over 320.0 {}] {
  set net [$block findNet [get_full_name $sta_net]]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr slew_swapped [try_faster [$iterm getInst] slew_gained]
  }
}
utl::info FLW 1392 "$swapped cells swapped faster and $clock_swapped clock cells slower for setup, $slew_swapped drivers faster for slew"
summarize "after swap"

# The routing stands, so the result is written as the same stage
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 1393 [format "Swap pass: %.1f minutes" [expr {([clock seconds] - $started) / 60.0}]]
