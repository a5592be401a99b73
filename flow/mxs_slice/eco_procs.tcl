# Slice ECO procedures

source [file dirname [info script]]/../common/clock.tcl

# Read the committed constraints with the tree built, and the parasitics for
# each corner on its own, since one read for both leaves the fast corner's
# hold off sign-off's. Both are read twice, so that the port budgets count
# from the mean arrival on these parasitics and the port loads are timed
# with them.
proc load_timing {spef} {
  set ::clock_tree_built 1
  for {set pass 0} {$pass < 2} {incr pass} {
    read_sdc $::env(MXS_SDC)
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

# Master name of the same cell in another threshold voltage
proc twin_name {name flavor} {
  regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$flavor twin
  return $twin
}

# Cell size and place of an instance, without its threshold voltage
proc footprint {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" cell
  return [list $cell {*}[$inst getLocation] [$inst getOrient]]
}

# Worst slew on a net's pins at any corner, in ps
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Signal nets with a pin slew over the target, clock nets aside
proc nets_over {target clock_nets} {
  set found {}
  foreach net [get_nets *] {
    if {[dict exists $clock_nets [get_full_name $net]]} continue
    if {[net_slew $net] > $target} {
      lappend found $net
    }
  }
  return $found
}

# Larger cells of the same family and flavour, smallest first
proc stronger_masters {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x[0-9][0-9a-z]*_ASAP7_75t_([A-Z]+)$} $name -> family flavor]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set candidate_name [$candidate getName]
      if {![regexp "^${family}x\[0-9\]\[0-9a-z\]*_ASAP7_75t_${flavor}\$" $candidate_name]} continue
      if {[lsort [lmap mterm [$candidate getMTerms] { $mterm getName }]] ne $pins} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $candidate_name]} {
          set barred 1
        }
      }
      set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {!$barred && $candidate_area > $area} {
        lappend found [list $candidate_area $candidate_name $candidate]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 [lsort -index 1 $found]] { lindex $entry 2 }]
}

# Give a net's driver the smallest larger size that brings the net under the
# target, on its present parasitics. Returns 0 if no size does.
proc size_driver {net target} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1 || [$driver is_top_level_port]} {
    return 0
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  set original [$inst getMaster]
  foreach candidate [stronger_masters $original] {
    $inst swapMaster $candidate
    if {[net_slew $net] <= $target} {
      utl::info FLW 1210 [format "Sized %s from %s to %s for net %s" [$inst getName] \
        [$original getName] [$candidate getName] [get_full_name $net]]
      return 1
    }
  }
  $inst swapMaster $original
  return 0
}

# Walk the clock tree from the clock pin through buffers and gates, down to
# the registers and memories. Returns the tree's cells, and its nets as a
# dict with the names as keys.
proc slice_clock_tree {block} {
  set clock_cells {}
  set clock_nets [dict create]
  set pending [list [$block findNet clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || $inst in $clock_cells} continue
      if {[$master findMTerm GCLK] ne "NULL"} {
        set output GCLK
      } elseif {[$master findMTerm A] ne "NULL" && [$master findMTerm Y] ne "NULL"} {
        set output Y
      } else {
        continue
      }
      lappend clock_cells $inst
      lappend pending [[$inst findITerm $output] getNet]
    }
  }
  return [list $clock_cells $clock_nets]
}

# Every cell's size and place, to tell later which cells an ECO changed
proc placement_snapshot {block} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [footprint $inst]
  }
  return $placed
}

# Legalize new and resized cells around the rest, which stay locked
proc legalize_changed {block placed} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [footprint $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Names of the signal nets on cells that are new, resized or moved, as a
# dict with the names as keys
proc nets_of_changed_cells {block placed} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [footprint $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  return $touched
}

# Take the wires off the nets named as keys of a dict; returns how many had one
proc remove_wires {block names} {
  set destroyed 0
  foreach name [dict keys $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Size up the drivers of the given kind of slow nets, in up to three rounds
# on the parasitics as they stand. Returns the nets that no size served.
# finder is a command that returns the slow nets.
proc size_slow_drivers {finder target} {
  set unsized {}
  for {set round 0} {$round < 3} {incr round} {
    set unsized {}
    set slow_nets [lsort -unique [{*}$finder]]
    if {[llength $slow_nets] == 0} break
    set resized 0
    foreach net $slow_nets {
      if {[size_driver $net $target]} {
        incr resized
      } else {
        lappend unsized $net
      }
    }
    utl::info FLW 1203 "Slew round $round: [llength $slow_nets] nets over [format %.0f $target] ps, $resized drivers sized up"
    if {$resized == 0} break
  }
  return $unsized
}

# Drive a net's loads in groups by place, each group from a buffer of the
# driver's flavour at its centre
proc split_loads {net size} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db_net [sta::sta_to_db_net $net]
  set flavor R
  set entries {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      regexp {_ASAP7_75t_([A-Z]+)$} [[[$iterm getInst] getMaster] getName] -> flavor
    } elseif {[$iterm isInputSignal]} {
      lappend entries [list $iterm $x $y]
    }
  }
  set groups [group_by_place $entries $size]
  set reach 0
  foreach group $groups {
    lassign $group centre members
    set pins [lmap entry $members { pin_of [lindex $entry 0] }]
    set buffer [insert_buffer -net [$db_net getName] -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_$flavor \
      -location [list [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]] \
      -buffer_name slew_split -net_name slew_split_net]
    set distance [trunk_reach $db_net $centre]
    if {$distance > 40.0} {
      # A far group gets a chain of repeaters from its buffer back toward
      # the driver, at most 60 um apart. One repeater halfway left 192 um
      # to a BUFx4f and 200 um of trunk on the top's 390 um stat_voq_busy
      # nets, 399 and 351 ps of slew after the route (top ECO run 3).
      set segments [expr {max(2, int(ceil($distance / 60.0)))}]
      lassign [[net_driver $db_net] getAvgXY] found x y
      lassign $centre cx cy
      set load [get_pins [get_full_name $buffer]/A]
      for {set k 1} {$k < $segments} {incr k} {
        set f [expr {double($k) / $segments}]
        set place [list [expr {($cx + ($x - $cx) * $f) / $dbu}] [expr {($cy + ($y - $cy) * $f) / $dbu}]]
        set repeater [insert_buffer -load_pins [list $load] -buffer_cell BUFx4f_ASAP7_75t_$flavor \
          -location $place -buffer_name slew_split -net_name slew_split_net]
        set load [get_pins [get_full_name $repeater]/A]
      }
      set distance [expr {$distance / $segments}]
    }
    set reach [expr {max($reach, $distance)}]
  }
  utl::info FLW 1211 "Split the [llength $entries] loads of net [$db_net getName] into [llength $groups] groups"
  strengthen_trunk $db_net $reach $flavor
}

# Length of a net's routed wire in um, from its path points
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$op != $odb::dbWireDecoder_VIA && $op != $odb::dbWireDecoder_TECH_VIA} {
      set previous {}
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Length of a net's global route guides in um, each guide counted along its
# longer side less one routing cell, where it meets the next
proc guide_length {net} {
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set total [expr {$total + max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Driver instance pin of a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Manhattan distance from a net's driver to a point, in um
proc trunk_reach {db_net point} {
  set driver [net_driver $db_net]
  if {$driver eq ""} {
    return 0.0
  }
  lassign [$driver getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
}

# The split leaves the original driver on a trunk to the group buffers as
# long as the net was. In slice build B a BUFx2 so drove 50 fF over 85 um,
# 0.63 ns at the far buffers' inputs (0.47 ns with a BUFx12, since most of it
# was the wire's own delay), and the wires of the split nets have no
# parasitics until they are routed, so the slew rounds cannot see it. A
# group more than 40 um from the driver therefore gets a repeater halfway,
# and a trunk over 20 um a driver of at least x12, or a BUFx12f beside a
# driver that has no such size.
proc strengthen_trunk {db_net reach flavor} {
  if {$reach <= 20.0} return
  set driver [net_driver $db_net]
  if {$driver eq ""} return
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  if {[regexp {x([0-9]+)[a-z]*_ASAP7} $original -> drive] && $drive >= 12} return
  foreach candidate [stronger_masters [$inst getMaster]] {
    if {[regexp {x([0-9]+)[a-z]*_ASAP7} [$candidate getName] -> drive] && $drive >= 12} {
      $inst swapMaster $candidate
      utl::info FLW 1212 [format "Sized %s from %s to %s for the %.0f um trunk of net %s" \
        [$inst getName] $original [$candidate getName] $reach [$db_net getName]]
      return
    }
  }
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_of $iterm]
    }
  }
  lassign [$driver getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -net [$db_net getName] -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_$flavor \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name slew_trunk -net_name slew_trunk_net
  utl::info FLW 1213 [format "Drove the %.0f um trunk of net %s from a BUFx12f beside %s" \
    $reach [$db_net getName] [$inst getName]]
}

# Count of the markers in a detailed route report. A route that ends with
# markers is logged as a warning, and sign-off's routing and DRC checks
# judge it; the stage goes on, so that the result can be read.
proc report_route_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 1207 "No detailed route report $report"
  }
  set count 0
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $channel
  if {$count > 0} {
    utl::warn FLW 1208 "$count router markers remain after the route, in $report"
  } else {
    utl::info FLW 1209 "No router marker after the route"
  }
  return $count
}

# Detailed route of the changed nets, after global_route -end_incremental.
# On a routed block the router can stop with DRT-1231 (a pin without an
# access point) on a net that the ECO did not touch. The pins that it names
# are read from its output, added to the list ECO_ROUTE_UNROUTE where that
# is set, and the stage stops. A second route in the same session starts from
# the first one's markers (slice build D: 8,013 markers in its first round
# and 304 after the last), so the next attempt is a session of its own
# (eco_route_sessions).
# Bar V4 over each memory for the route, inside the 30 nm column of its
# pins. Memory M4 is all obstruction, yet the router dropped a VIA45 from an
# M5 track 46 nm inside a bank's pin edge onto it, in every session of build
# F's post-route stage (net _02424_ against g_bank[2]). Returns the
# blockages, which the caller takes off after the route.
proc block_memory_vias {} {
  set block [ord::get_db_block]
  set cut [[[ord::get_db] getTech] findLayer V4]
  set margin [expr {round(0.03 * [$block getDbUnitsPerMicron])}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $cut [expr {[$box xMin] + $margin}] \
      [expr {[$box yMin] + $margin}] [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
  utl::info FLW 1238 "V4 barred over [llength $blockages] memories for the route"
  return $blockages
}

proc eco_detailed_route {report} {
  set echo $::env(OBJECTS_DIR)/[file rootname [file tail $report]].log
  set blockages [block_memory_vias]
  utl::teeFileBegin $echo
  set failed [catch {
    detailed_route -output_drc $report \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  } message]
  utl::teeFileEnd
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  if {!$failed} {
    return
  }
  if {$message ne "DRT-1231"} {
    error $message
  }
  set channel [open $echo r]
  set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set pins {}
  foreach {line pin} $found {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 1230 "DRT-1231 without a pin name in $echo"
  }
  if {[info exists ::env(ECO_ROUTE_UNROUTE)]} {
    set channel [open $::env(ECO_ROUTE_UNROUTE) a]
    foreach pin $pins {
      puts $channel [list pin $pin]
    }
    close $channel
  }
  utl::error FLW 1231 "The route stopped with DRT-1231 on [join $pins {, }]"
}

# Take the wires off the nets listed in a file, one a line: "pin NAME" for
# the net on a pin as the router names it, "net NAME" for a net
proc unroute_listed {block list_file} {
  set channel [open $list_file r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    lassign $line kind written
    # The router escapes brackets, which the database may or may not keep
    set net NULL
    foreach candidate [list $written [string map {\\ ""} $written]] {
      if {$kind eq "net"} {
        set net [$block findNet $candidate]
      } else {
        set slash [string last / $candidate]
        set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL"} break
    }
    if {$net eq "NULL"} {
      utl::error FLW 1232 "No net for '$line' in the database, listed in $list_file"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::info FLW 1233 "Wire of [$net getName] removed ($line)"
  }
}

# Run a route script in OpenROAD sessions of their own, up to a number of
# attempts, starting from a saved database. A session that stops with
# DRT-1231 adds its pins to the list ECO_ROUTE_UNROUTE, and the next one
# starts from the same database and takes those nets' wires off too. A
# session that ends with router markers, unless it is the last, saves its
# routed database as ECO_ROUTE_ROUTED and lists the marked nets in
# ECO_ROUTE_NEXT; the next one starts from that database with those nets'
# wires off.
proc eco_route_sessions {script from attempts} {
  set ::env(ECO_ROUTE_UNROUTE) $::env(OBJECTS_DIR)/eco_route_unroute.txt
  set ::env(ECO_ROUTE_NEXT) $::env(OBJECTS_DIR)/eco_route_next.txt
  set ::env(ECO_ROUTE_ROUTED) $::env(OBJECTS_DIR)/eco_route_routed.odb
  close [open $::env(ECO_ROUTE_UNROUTE) w]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set ::env(ECO_ROUTE_FROM) $from
    set ::env(ECO_ROUTE_LAST) [expr {$attempt == $attempts}]
    file delete $::env(ECO_ROUTE_NEXT)
    set listed [file size $::env(ECO_ROUTE_UNROUTE)]
    utl::info FLW 1234 "Route session $attempt from $from"
    if {![catch {exec openroad -no_init -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr}]} {
      return $attempt
    }
    if {[file exists $::env(ECO_ROUTE_NEXT)]} {
      set from $::env(OBJECTS_DIR)/eco_route_from_$attempt.odb
      file rename -force $::env(ECO_ROUTE_ROUTED) $from
      file rename -force $::env(ECO_ROUTE_NEXT) $::env(ECO_ROUTE_UNROUTE)
    } elseif {[file size $::env(ECO_ROUTE_UNROUTE)] == $listed} {
      utl::error FLW 1235 "Route session $attempt stopped without a DRT-1231 pin or a marker"
    }
  }
  utl::error FLW 1236 "The route stopped with DRT-1231 in each of $attempts sessions"
}

# In a route session, after the route: with router markers, and sessions
# left, save the routed database, list for the next session the marked nets
# and every net with a wire within ECO_ROUTE_WINDOW um (2 unless set) of a
# marker, and stop this one. With the marked nets alone, the router took the
# same way past a memory's pin edge in each session (slice builds F and G).
proc eco_route_markers {report} {
  set count [report_route_markers $report]
  if {$count == 0 || $::env(ECO_ROUTE_LAST)} {
    return $count
  }
  set margin [expr {[info exists ::env(ECO_ROUTE_WINDOW)] ? $::env(ECO_ROUTE_WINDOW) : 2}]
  set names [marker_nets $report]
  foreach name [window_nets [ord::get_db_block] $report $margin] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  set channel [open $::env(ECO_ROUTE_NEXT) w]
  foreach name $names {
    puts $channel [list net $name]
  }
  close $channel
  write_db $::env(ECO_ROUTE_ROUTED)
  utl::error FLW 1237 "$count router markers: [llength $names] nets within $margin um of them are routed again in a session of its own"
}

# Whether the box of a wire segment from (ax, ay) to (bx, by) meets one of
# the windows {x0 y0 x1 y1}
proc segment_meets_windows {windows ax ay bx by} {
  set x0 [expr {min($ax, $bx)}]
  set x1 [expr {max($ax, $bx)}]
  set y0 [expr {min($ay, $by)}]
  set y1 [expr {max($ay, $by)}]
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
      return 1
    }
  }
  return 0
}

# Signal nets with a wire that passes within margin um of a marker of a
# detailed route report
proc window_nets {block report margin} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($margin * $dbu)}]
  set channel [open $report r]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
  close $channel
  set windows {}
  foreach {match x0 y0 x1 y1} $boxes {
    lappend windows [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                          [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  }
  if {[llength $windows] == 0} {
    utl::error FLW 1440 "No router marker in $report"
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous eq ""} {
          set previous $point
        }
        set hit [segment_meets_windows $windows {*}$previous {*}$point]
        set previous $point
      } elseif {$op != $odb::dbWireDecoder_VIA && $op != $odb::dbWireDecoder_TECH_VIA} {
        set previous {}
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 1441 "No wire within $margin um of the markers in $report"
  }
  utl::info FLW 1442 "[llength $found] nets pass within $margin um of [llength $windows] markers"
  return $found
}

# Link the block's instances of a hard macro to the view in a LEF file,
# when the database still holds the view that the layout was first made
# with: a frozen database keeps the masters it was read with, and the top's
# ECO must place and route against the ECO'd slice's abstract (its
# obstructions reach 48 nm lower and 120 nm higher than the frozen one's).
# The LEF is read into a library of its own under a copy's name, every
# instance of the old master is swapped to the new one of the same name,
# and the old master is destroyed, so that the name finds the new view.
proc relink_macro_view {lef} {
  set db [ord::get_db]
  set name [file rootname [file tail $lef]]
  set old [$db findMaster $name]
  if {$old eq "NULL"} {
    utl::error FLW 1400 "No master $name in the database to link to $lef"
  }
  set copy $::env(OBJECTS_DIR)/${name}_view.lef
  file copy -force $lef $copy
  read_lef -library $copy
  set new [[$db findLib ${name}_view] findMaster $name]
  if {$new eq "NULL"} {
    utl::error FLW 1401 "$lef has no MACRO $name"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $old} {
      if {![$inst swapMaster $new]} {
        utl::error FLW 1402 "Instance [$inst getName] could not take the view of $lef"
      }
      incr swapped
    }
  }
  odb::dbMaster_destroy $old
  utl::info FLW 1403 "Linked $swapped instances of $name to the view in $lef"
}

# Take the tree builder's wide-spacing rule off the clock nets before a
# global route of the whole block. With the rule, the global router meets
# congestion by dropping it from one net at a time and starting its rounds
# again (GRT-0273): at the top three times in 40 minutes, and in the drain
# ECO's route of the whole slice once after 34 rounds.
proc clear_clock_ndr {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 996 "Cleared the non-default rule of $cleared clock nets"
}

# Nets named in a detailed route report's markers
proc marker_nets {report} {
  set found {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    foreach {match written} [regexp -all -inline {net:(\S+)} $line] {
      # The report escapes brackets, which the database may or may not keep
      set name ""
      foreach candidate [list $written [string map {\\ ""} $written]] {
        if {[[ord::get_db_block] findNet $candidate] ne "NULL"} {
          set name $candidate
          break
        }
      }
      if {$name eq ""} {
        utl::error FLW 1206 "No net $written in the database, from the router's report $report"
      }
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  close $channel
  return $found
}

# Slack, slew, clock arrival and threshold voltage share of the design as
# it stands
proc summarize {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      utl::info FLW 1220 [format "%s, %s %s: worst slack %.1f ps, total negative slack %.1f ps" \
        $label $corner [expr {$check eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
    }
  }
  utl::info FLW 1221 [format "%s: %d pins over the slew limit" $label [sta::max_slew_violation_count]]
  set sum 0.0
  set count 0
  foreach pin [get_pins */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  utl::info FLW 1222 [format "%s: mean register clock arrival %.1f ps over %d registers, with the port driver" \
    $label [expr {$sum / $count}] $count]
  set flavors [dict create]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
      dict incr flavors $flavor
      incr cells
    }
  }
  dict for {flavor count} $flavors {
    utl::info FLW 1223 [format "%s: %s %d cells, %.1f%%" $label $flavor $count [expr {100.0 * $count / $cells}]]
  }
}
