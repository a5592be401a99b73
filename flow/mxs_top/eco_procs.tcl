# Top ECO procedures

# Nets that the ECO makes or joins, which the route must take up, and the
# arrival that the timer misses at padded taps and slice pins
set ::eco_nets {}
set ::tap_correction [dict create]
set ::pin_correction [dict create]

# Folder of the stage's scripts
set ::top_eco_dir [file dirname [file normalize [info script]]]

# Read the constraints with the tree built, then the parasitics. A trial on
# an unrouted stage estimates them from placement instead. Both are read
# twice, so that the port budgets count from the mean arrival on these
# parasitics.
proc load_top_timing {spef} {
  set ::clock_tree_built 1
  set ::estimate ""
  for {set pass 0} {$pass < 2} {incr pass} {
    read_sdc $::env(MXS_SDC)
    if {$spef eq "placement"} {
      set ::estimate $spef
      estimate_parasitics -placement
    } else {
      foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
      }
    }
  }
}

# Late arrival of clk at a pin at one corner, in ps. The pin properties give
# the worst corner only, so the arrival is taken from the path whose tag
# names the corner.
proc corner_arrival {pin corner} {
  sta::find_timing
  return [tagged_arrival $pin $corner]
}

proc tagged_arrival {pin corner} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [$path tag] index scene edge clock
      if {$scene eq $corner && $clock eq "clk"} {
        set value [sta::time_sta_ui [$path arrival]]
        if {$arrival eq "" || $value > $arrival} {
          set arrival $value
        }
      }
    }
    $iterator finish
  }
  return $arrival
}

# Mean late arrival over pins at one corner, in ps
proc corner_mean {pins corner} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [tagged_arrival $pin $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 1300 "No clock arrival at the $corner corner on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Worst slew at a pin at one corner, in ps
proc corner_slew {pin corner} {
  sta::find_timing
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Slices' mean register latency behind their clock pin, from their views
proc slice_latency {corner} {
  set channel [open $::env(TOP_SLICE_VIEWS)/mxs_slice_${corner}_clock.txt r]
  lassign [gets $channel] key latency
  close $channel
  return $latency
}

# Output pin of a clock tree cell: GCLK of a gate, Y of a buffer
proc tree_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return GCLK
  }
  if {[$master findMTerm A] ne "NULL" && [$master findMTerm Y] ne "NULL" && [llength [$master getMTerms]] <= 4} {
    return Y
  }
  return ""
}

# Walk the tree of clk from its port. Returns a dict with the slices' clock
# pins (odb), the spine's register clock pins (STA), and for each cell of
# the tree whether a slice lies below it.
proc clock_tree {} {
  set block [ord::get_db_block]
  set order {}
  set slice_pins {}
  set registers {}
  set pending [list [$block findNet clk]]
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend slice_pins $iterm
        continue
      }
      set output [tree_output $inst]
      if {$output ne ""} {
        lappend order $inst
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [pin_of $iterm]
      }
    }
  }

  # Mark the cells with a slice below them, leaves first
  set to_slices [dict create]
  foreach inst [lreverse $order] {
    set found 0
    set net [[$inst findITerm [tree_output $inst]] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || ([dict exists $to_slices [$load getName]]
            && [dict get $to_slices [$load getName]])} {
          set found 1
        }
      }
    }
    dict set to_slices [$inst getName] $found
  }
  return [dict create slice_pins $slice_pins registers $registers to_slices $to_slices nets $nets]
}

# The spine's taps and the chains of single buffers that feed them. A chain
# starts on a net that also feeds the slices, runs through buffers that each
# drive one buffer, and ends at the tap, the first buffer that drives more.
# Returns a list of {tap chain}, the chain listed from its start.
proc spine_taps {tree} {
  set to_slices [dict get $tree to_slices]
  set taps {}
  foreach net [dict get $tree nets] {
    set loads {}
    set feeds_slices 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ([dict exists $to_slices [$inst getName]]
          && [dict get $to_slices [$inst getName]])} {
        set feeds_slices 1
      } elseif {[tree_output $inst] eq "Y"} {
        lappend loads $inst
      }
    }
    if {!$feeds_slices} continue
    foreach inst $loads {
      set chain {}
      while {1} {
        set next_loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next_loads [$iterm getInst]
          }
        }
        if {[llength $next_loads] != 1 || [tree_output [lindex $next_loads 0]] ne "Y"} break
        lappend chain $inst
        set inst [lindex $next_loads 0]
      }
      lappend taps [list $inst $chain]
    }
  }
  return $taps
}

# Distance between two instances, in um
proc distance {first second} {
  lassign [place_of $first] x1 y1
  lassign [place_of $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Take a buffer out of its chain: its driver takes over its loads on a new
# net, which has no parasitics until the next extraction, and both old nets
# go. A trial estimates the parasitics again after it, since the
# estimator stops on nets changed behind its back (EST-0104).
proc remove_chain_buffer {inst} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set input_net [$input getNet]
  set output_net [$output getNet]
  set name [$input_net getName]
  set sig_type [$input_net getSigType]
  set iterms {}
  foreach net [list $input_net $output_net] {
    foreach iterm [$net getITerms] {
      if {$iterm ne $input && $iterm ne $output} {
        lappend iterms $iterm
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $input_net
  odb::dbNet_destroy $output_net
  set joined [odb::dbNet_create $block $name]
  $joined setSigType $sig_type
  foreach iterm $iterms {
    $iterm connect $joined
  }
  return $joined
}

# net_driver is in the slice's ECO procedures, sourced before these

# Loads of a net, as instance pins
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The chain of single buffers above a tap, from its start to the tap's
# driver
proc chain_above {tap} {
  set chain {}
  set inst $tap
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [net_loads $net]] != 1} break
    set inst [$driver getInst]
    if {[tree_output $inst] ne "Y"} break
    set chain [linsert $chain 0 $inst]
  }
  return $chain
}

# Mean arrival of a tap's registers less the target, at each corner, with
# the wire delay that the timer no longer sees in front of the tap added
proc tap_gaps {registers target correction} {
  set gaps [dict create]
  dict for {corner value} $target {
    dict set gaps $corner [expr {[corner_mean $registers $corner] + [dict get $correction $corner] - $value}]
  }
  return $gaps
}

# Worst gap over the corners, after a change of delta and count pads
proc worst_gap {gaps {delta {}} {pads 0}} {
  set worst 0.0
  dict for {corner gap} $gaps {
    if {$delta ne ""} {
      set gap [expr {$gap - [dict get $delta $corner]}]
    }
    set gap [expr {$gap + $pads * [dict get $::pad_delay $corner]}]
    set worst [expr {max($worst, abs($gap))}]
  }
  return $worst
}

# Smallest worst gap that a number of pads reaches, and that number
proc best_padding {gaps {delta {}}} {
  set best [worst_gap $gaps $delta 0]
  set count 0
  for {set pads 1} {$pads <= 12} {incr pads} {
    set worst [worst_gap $gaps $delta $pads]
    if {$worst < $best} {
      set best $worst
      set count $pads
    }
  }
  return [list $best $count]
}

# Pad cell, and the delay a pad in front of a tap adds at each corner. The
# delay is a first guess until a pad is put in, and then what that pad did.
set ::pad_cell BUFx4f_ASAP7_75t_L
set ::pad_delay [dict create slow 20.0 fast 8.0]

# Bring a tap's registers within aim of the target at both corners. First
# take chain buffers out while that, with the pads it then needs, comes
# closer than pads alone; then add pads in front of the tap one at a time.
# A buffer comes out only where its neighbours stand within 20 um, so the
# joined net is short and its missing parasitics hardly matter. A removal
# is predicted as the arrival between the neighbours, which leaves out the
# faster edge of the lighter load; the measurement after it corrects that.
# Eight removals and twelve pads are more than a tap's chain holds.
proc balance_tap {tap target aim} {
  set registers [registers_below $tap]
  set correction [dict map {corner value} $target { expr {0.0} }]
  set name [$tap getName]
  for {set step 0} {$step < 8} {incr step} {
    set gaps [tap_gaps $registers $target $correction]
    lassign [best_padding $gaps] padded pads
    utl::info FLW 1320 [format "Tap %s: %s, %d pads would leave %.1f ps" $name \
      [join [dict values [dict map {corner gap} $gaps { format "%s %+.1f ps" $corner $gap }]] ", "] $pads $padded]
    if {[worst_gap $gaps] <= $aim} break
    set best ""
    set best_score [expr {$padded - 1.0}]
    set chain [chain_above $tap]
    foreach inst [lrange $chain 1 end] {
      set previous [[net_driver [[$inst findITerm A] getNet]] getInst]
      set next [[lindex [net_loads [[$inst findITerm Y] getNet]] 0] getInst]
      if {[distance $previous $next] > 20.0} continue
      set delta [dict create]
      foreach corner [dict keys $target] {
        dict set delta $corner [expr {[corner_arrival [pin_of [$next findITerm A]] $corner]
          - [corner_arrival [pin_of [$previous findITerm Y]] $corner]}]
      }
      lassign [best_padding $gaps $delta] score
      if {$score < $best_score} {
        set best $inst
        set best_score $score
        set best_delta $delta
      }
    }
    if {$best eq ""} break
    utl::info FLW 1321 [format "Tap %s: removing %s (%s), %s" $name [$best getName] [[$best getMaster] getName] \
      [join [dict values [dict map {corner value} $best_delta { format "%s %.1f ps" $corner $value }]] ", "]]
    lappend ::eco_nets [[remove_chain_buffer $best] getName]
    if {$::estimate ne ""} {
      estimate_parasitics -$::estimate
    }
  }

  # Pad the tap. The extracted net in front of the tap no longer reaches a
  # pin of its parasitics, and the timer then takes it as a lumped load, so
  # the arrival that the pad's input loses against the tap's is added back
  # by hand. The wire there stays as it is.
  for {set step 0} {$step < 12} {incr step} {
    set gaps [tap_gaps $registers $target $correction]
    if {[worst_gap $gaps] <= $aim || [worst_gap $gaps {} 1] >= [worst_gap $gaps] - 1.0} break
    set input [$tap findITerm A]
    set reached [dict create]
    set before [dict create]
    foreach corner [dict keys $target] {
      dict set reached $corner [corner_arrival [pin_of $input] $corner]
      dict set before $corner [corner_mean $registers $corner]
    }
    set pad [sta::sta_to_db_inst [insert_buffer -load_pins [list [pin_of $input]] -buffer_cell $::pad_cell \
      -location [place_of $tap] -buffer_name clock_delay -net_name clock_delay_net]]
    lappend ::eco_nets [[[$pad findITerm Y] getNet] getName]
    foreach corner [dict keys $target] {
      set lost [expr {[dict get $reached $corner] - [corner_arrival [pin_of [$pad findITerm A]] $corner]}]
      dict set correction $corner [expr {[dict get $correction $corner] + $lost}]
      dict set ::pad_delay $corner [expr {[corner_mean $registers $corner] + $lost - [dict get $before $corner]}]
    }
    utl::info FLW 1322 [format "Tap %s: pad %s adds %s" $name [$pad getName] \
      [join [dict values [dict map {corner value} $::pad_delay { format "%s %.1f ps" $corner $value }]] ", "]]
  }
  set gaps [tap_gaps $registers $target $correction]
  utl::info FLW 1323 [format "Tap %s balanced: %s" $name \
    [join [dict values [dict map {corner gap} $gaps { format "%s %+.1f ps" $corner $gap }]] ", "]]
  dict set ::tap_correction $name $correction
}

# The spine's registers on port paths: those that capture from an input port
# or launch to an output port, as clock pins. The slices are left out, since
# their clock pins are not registers.
proc spine_port_registers {} {
  set found [dict create]
  # A search frees the paths of the one before it, so each list is read
  # before the next search
  foreach direction {from to} {
    if {$direction eq "from"} {
      set paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 1]
    }
    foreach path $paths {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1 || [get_property $cell ref_name] eq "mxs_slice"} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin] == 1 && [get_property $clock_pin is_register_clock]} {
          dict set found [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $found]
}

# Pad the clock of the spine's port registers that stand more than aim
# before the target at the slow corner, one pad at a time in front of each
# clock net's early registers, while the fast corner stays within aim after
# its target. Signoff holds the registers on port paths within 5% of the
# period (55.6 ps) of their mean; the slices' registers are most of them.
proc balance_port_registers {target aim} {
  set registers [spine_port_registers]
  utl::info FLW 1354 "[llength $registers] spine registers on port paths"
  for {set step 0} {$step < 8} {incr step} {
    set early [dict create]
    foreach pin $registers {
      set slow [corner_arrival $pin slow]
      set fast [corner_arrival $pin fast]
      if {$slow eq "" || $fast eq ""} continue
      if {[dict get $target slow] - $slow > $aim
          && $fast + [dict get $::pad_delay fast] - [dict get $target fast] < $aim} {
        set net [[[sta::sta_to_db_pin $pin] getNet] getName]
        dict lappend early $net $pin
      }
    }
    if {[dict size $early] == 0} break
    dict for {net pins} $early {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [pin_place [sta::sta_to_db_pin $pin]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $pins]
      set before [format "%.1f" [corner_mean $pins slow]]
      set pad [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell $::pad_cell \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name clock_port_pad -net_name clock_port_pad_net]]
      lappend ::eco_nets [[[$pad findITerm Y] getNet] getName] $net
      utl::info FLW 1355 [format "Padded %d port registers on %s with %s: slow %.1f to %.1f ps, target %.1f" \
        $count $net [$pad getName] $before [corner_mean $pins slow] [dict get $target slow]]
    }
  }
}

# Put a leaf buffer in front of each group of registers on the clock nets
# whose register clock pins slew over the limit at TT, and size up their
# driver. Groups hold about 12 registers within 10 um of their centre, half
# a builder's cluster, since a slow net's registers are those spread
# furthest.
proc repair_clock_slew {nets limit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set worst 0.0
    set registers {}
    foreach iterm [net_loads $net] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [tree_output [$iterm getInst]] eq ""} {
        set worst [expr {max($worst, [corner_slew [pin_of $iterm] typical])}]
        lappend registers [list $iterm {*}[$iterm getAvgXY]]
      }
    }
    if {$worst <= $limit} continue
    set box [$net getTermBBox]
    set inst [$driver getInst]
    utl::info FLW 1330 [format "Clock net %s: %.1f ps at TT, driven by %s (%s), %d loads, %d registers, %.0f x %.0f um" \
      [$net getName] $worst [$inst getName] [[$inst getMaster] getName] [llength [net_loads $net]] \
      [llength $registers] [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
    if {[llength $registers] == 0} continue
    set entries [lmap entry $registers { list [lindex $entry 0] [lindex $entry 2] [lindex $entry 3] }]
    set groups [group_by_place $entries 12]
    drive_groups [$net getName] $groups clock_leaf
    set stronger [stronger_masters [$inst getMaster]]
    if {[llength $stronger]} {
      utl::info FLW 1331 "Sized [$inst getName] from [[$inst getMaster] getName] to [[lindex $stronger 0] getName]"
      $inst swapMaster [lindex $stronger 0]
    }
  }
}

# Put a repeater halfway on clock nets with few loads, none of them a slice,
# whose pins slew over the limit at SS. Their slew comes from the wire, since the driver is
# already the largest buffer (run 7: a BUFx24 of the tree's padding drove
# five crossbar clock gates 130 to 165 um from it, at 328 ps).
proc repeat_slow_clock_nets {nets limit} {
  foreach net $nets {
    set loads [net_loads $net]
    if {[llength $loads] == 0 || [llength $loads] > 24} continue
    if {[llength [lsearch -all -inline -not [lmap iterm $loads { [[$iterm getInst] getMaster] isBlock }] 0]]} continue
    set worst 0.0
    foreach iterm $loads {
      set worst [expr {max($worst, [corner_slew [pin_of $iterm] slow])}]
    }
    if {$worst <= $limit} continue
    utl::info FLW 1333 [format "Clock net %s: %.1f ps at SS on %d loads" [$net getName] $worst [llength $loads]]
    repeat_halfway [sta::find_net [$net getName]]
  }
}

# Signal nets whose driver is over its capacitance limit, clock nets aside
proc capacitance_violators {clock_nets} {
  set report $::env(OBJECTS_DIR)/eco_capacitance.rpt
  report_check_types -max_capacitance -violators > $report
  set found {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} continue
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1 && ![dict exists $clock_nets [get_full_name $net]]} {
        lappend found $net
      }
    }
  }
  close $channel
  return $found
}

# Put a buffer halfway between a net's driver and the centre of its loads,
# for long nets with few loads, which splitting does not serve
proc repeat_halfway {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set db_net [sta::sta_to_db_net $net]
  set driver [net_driver $db_net]
  if {$driver eq ""} return
  set flavor L
  regexp {_ASAP7_75t_([A-Z]+)$} [[[$driver getInst] getMaster] getName] -> flavor
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  set loads [net_loads $db_net]
  if {[llength $loads] == 0} {
    # A port's net, which repeat_to_port serves
    return
  }
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
  insert_buffer -load_pins [lmap iterm $loads { pin_of $iterm }] -buffer_cell BUFx4f_ASAP7_75t_$flavor \
    -location [list $x $y] -buffer_name slew_repeater -net_name slew_repeater_net
  utl::info FLW 1332 [format "Repeated net %s halfway, at (%.1f, %.1f), for %d loads" [$db_net getName] $x $y [llength $loads]]
}

# Output ports over the slew limit at any corner. The slice procedures look
# at cell pins only, so a long wire from a port buffer to its port is found
# here.
proc slow_output_ports {} {
  set found [dict create]
  foreach corner $::env(CORNERS) {
    set report $::env(OBJECTS_DIR)/eco_port_slew_$corner.rpt
    report_check_types -max_slew -violators -scenes $corner > $report
    set channel [open $report r]
    while {[gets $channel line] >= 0} {
      if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
        set port [get_ports -quiet $name]
        if {[llength $port] == 1 && [get_property $port direction] eq "output"} {
          dict set found $name 1
        }
      }
    }
    close $channel
  }
  return [dict keys $found]
}

# Move an output port's buffer beside its port and put repeaters every step
# um on the wire that then runs to it from its source, each a BUFx4f of the
# buffer's threshold voltage
proc repeat_to_port {name step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1350 "No port $name"
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq ""} {
    utl::warn FLW 1351 "Port $name has no driving cell"
    return
  }
  set buffer [$driver getInst]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set source [expr {$input eq "" ? "" : [net_driver [$input getNet]]}]
  if {$source eq ""} {
    utl::warn FLW 1352 "Port buffer [$buffer getName] of $name has no driven input"
    return
  }

  # The port's place, pulled 3 um into the core
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set margin [expr {3 * $dbu}]
  set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  lassign [$driver getAvgXY] found buffer_x buffer_y
  lassign [$source getAvgXY] found source_x source_y
  set gap [expr {(abs($buffer_x - $port_x) + abs($buffer_y - $port_y)) / double($dbu)}]
  set reach [expr {(abs($source_x - $port_x) + abs($source_y - $port_y)) / double($dbu)}]
  $buffer setLocation [expr {int($port_x)}] [expr {int($port_y)}]
  $buffer setPlacementStatus PLACED

  # Repeaters from the port back towards the source
  set flavor L
  regexp {_ASAP7_75t_([A-Z]+)$} [[$buffer getMaster] getName] -> flavor
  set count [expr {int($reach / $step)}]
  set load $input
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {($port_x + ($source_x - $port_x) * $fraction) / double($dbu)}]
    set y [expr {($port_y + ($source_y - $port_y) * $fraction) / double($dbu)}]
    insert_buffer -load_pins [list [pin_of $load]] -buffer_cell BUFx4f_ASAP7_75t_$flavor \
      -location [list $x $y] -buffer_name port_repeater -net_name port_repeater_net
    set repeater [[net_driver [$load getNet]] getInst]
    set load ""
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    lappend ::eco_nets [[$load getNet] getName] [[[$repeater findITerm Y] getNet] getName]
  }
  utl::info FLW 1353 [format "Port %s: buffer %s moved %.0f um to the port, %d repeaters on the %.0f um from %s" \
    $name [$buffer getName] $gap $count $reach [[$source getInst] getName]]
}

# Count of pins over a limit at one corner, with the worst three logged
proc violation_count {check corner} {
  set report $::env(OBJECTS_DIR)/eco_${check}_$corner.rpt
  report_check_types -$check -violators -scenes $corner > $report
  set count 0
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      incr count
      if {$count <= 3} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
          -filter "direction==output"]
        if {[llength $driver] == 1} {
          set name "$name, driven by [get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
        }
        utl::info FLW 1344 "Over the $check limit at $corner: $name"
      }
    }
  }
  close $channel
  return $count
}

# Slack, slew and clock figures of the design as it stands, logged and
# returned as a dict
proc top_figures {label} {
  sta::find_timing
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
      dict set figures "$kind $corner (ps)" [format %.1f $worst]
      dict set figures "$kind TNS $corner (ps)" [format %.1f $total]
    }
    dict set figures "slew misses $corner" [violation_count max_slew $corner]
    dict set figures "capacitance misses $corner" [violation_count max_capacitance $corner]
  }

  # Clock arrivals, with the wire delay that the timer misses in front of
  # padded taps
  set tree [clock_tree]
  set slice_pins [lmap iterm [dict get $tree slice_pins] { pin_of $iterm }]
  set registers [dict get $tree registers]
  foreach corner {slow fast} {
    set arrivals [slice_pin_arrivals $slice_pins $corner]
    set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spine_mean [corner_mean $registers $corner]
    dict for {tap correction} $::tap_correction {
      set count [llength [registers_below [[ord::get_db_block] findInst $tap]]]
      set spine_mean [expr {$spine_mean + [dict get $correction $corner] * $count / [llength $registers]}]
    }
    set slice_mean [expr {$pin_mean + [slice_latency $corner]}]
    dict set figures "slice pins $corner (ps)" [format %.1f $pin_mean]
    dict set figures "slice pin spread $corner (ps)" \
      [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    dict set figures "slice registers $corner (ps)" [format %.1f $slice_mean]
    dict set figures "spine registers $corner (ps)" [format %.1f $spine_mean]
    dict set figures "spine less slice $corner (ps)" [format %+.1f [expr {$spine_mean - $slice_mean}]]
  }

  # Clock pin slew at TT
  set worst 0.0
  set over 0
  foreach pin [concat $registers $slice_pins] {
    set slew [corner_slew $pin typical]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60.0} {
      incr over
    }
  }
  dict set figures "clock slew typical (ps)" [format %.1f $worst]
  dict set figures "clock pins over 60 ps typical" $over

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  dict set figures "cells" $cells
  dict for {name value} $figures {
    utl::info FLW 1340 "$label: $name $value"
  }
  return $figures
}

# Table of the figures of each step
proc report_figures {steps} {
  set labels [dict keys $steps]
  set line [format "%-34s" "Figure"]
  foreach label $labels {
    append line [format " %14s" $label]
  }
  puts $line
  foreach name [dict keys [dict get $steps [lindex $labels 0]]] {
    set line [format "%-34s" $name]
    foreach label $labels {
      set value [expr {[dict exists $steps $label $name] ? [dict get $steps $label $name] : "-"}]
      append line [format " %14s" $value]
    }
    puts $line
  }
}

# Cells added, removed, resized, swapped to another threshold voltage and
# moved since the start
proc report_changes {placed masters} {
  set block [ord::get_db_block]
  set counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
  set kinds [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $placed $name]} {
      if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        dict incr counts added
        regsub {[0-9_]+$} [lindex [split $name /] end] "" kind
        dict incr kinds $kind
      }
      continue
    }
    lassign [dict get $placed $name] cell x y orient
    lassign [footprint $inst] new_cell new_x new_y new_orient
    if {$cell ne $new_cell} {
      dict incr counts resized
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict incr counts swapped
    }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
      dict incr counts moved
    }
  }
  dict for {name value} $placed {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  utl::info FLW 1341 "Cells: [join [lmap {kind count} $counts { list $count $kind }] {, }]"
  utl::info FLW 1343 "Cells added: [join [lmap {kind count} $kinds { list $count $kind }] {, }]"
  return $counts
}

# Nets that touch a cell that is new, resized or moved, and nets made by
# the ECO
proc changed_nets {placed} {
  set block [ord::get_db_block]
  set touched [nets_of_changed_cells $block $placed]
  foreach name $::eco_nets {
    if {[$block findNet $name] ne "NULL"} {
      dict set touched $name 1
    }
  }
  return $touched
}

# Log the time since the start
proc eco_time {step started} {
  utl::info FLW 1342 [format "%s done, %.1f minutes in" $step [expr {([clock seconds] - $started) / 60.0}]]
}

# Arrival at each slice clock pin at one corner, with the wire delay that
# the timer misses in front of a padded pin added
proc slice_pin_arrivals {pins corner} {
  set arrivals {}
  foreach pin $pins {
    set arrival [corner_arrival $pin $corner]
    set name [get_full_name $pin]
    if {[dict exists $::pin_correction $name]} {
      set arrival [expr {$arrival + [dict get $::pin_correction $name $corner]}]
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

# Spread of the slice pins' arrivals, worst over the corners
proc pin_spread {pins} {
  set worst 0.0
  foreach corner {slow fast} {
    set arrivals [slice_pin_arrivals $pins $corner]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
  }
  return $worst
}

# Pad the earliest slice clock pin, one at a time, while the pins spread
# over more than the limit at either corner and a pad narrows that
proc balance_slice_pins {pins limit} {
  set pad_delay [dict create slow 20.0 fast 8.0]
  for {set step 0} {$step < 8} {incr step} {
    set spread [pin_spread $pins]
    utl::info FLW 1324 [format "Slice clock pins spread over %.1f ps" $spread]
    if {$spread <= $limit} return
    set arrivals [slice_pin_arrivals $pins slow]
    set earliest [lindex $pins [lsearch -real -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]]
    set worst 0.0
    foreach corner {slow fast} {
      set shifted [slice_pin_arrivals $pins $corner]
      set index [lsearch -exact $pins $earliest]
      lset shifted $index [expr {[lindex $shifted $index] + [dict get $pad_delay $corner]}]
      set worst [expr {max($worst, [tcl::mathfunc::max {*}$shifted] - [tcl::mathfunc::min {*}$shifted])}]
    }
    if {$worst >= $spread - 1.0} return
    set iterm [sta::sta_to_db_pin $earliest]
    set name [get_full_name $earliest]
    set reached [dict create]
    set before [dict create]
    foreach corner {slow fast} {
      dict set reached $corner [corner_arrival $earliest $corner]
      dict set before $corner [lindex [slice_pin_arrivals [list $earliest] $corner] 0]
    }
    set pad [sta::sta_to_db_inst [insert_buffer -load_pins [list $earliest] -buffer_cell $::pad_cell \
      -location [pin_place $iterm] -buffer_name clock_delay -net_name clock_delay_net]]
    lappend ::eco_nets [[[$pad findITerm Y] getNet] getName]
    foreach corner {slow fast} {
      set lost [expr {[dict get $reached $corner] - [corner_arrival [pin_of [$pad findITerm A]] $corner]}]
      set old [expr {[dict exists $::pin_correction $name] ? [dict get $::pin_correction $name $corner] : 0.0}]
      dict set ::pin_correction $name $corner [expr {$old + $lost}]
      dict set pad_delay $corner [expr {[lindex [slice_pin_arrivals [list $earliest] $corner] 0] - [dict get $before $corner]}]
    }
    utl::info FLW 1325 [format "Padded slice clock pin %s with %s, %s" $name [$pad getName] \
      [join [dict values [dict map {corner value} $pad_delay { format "%s %.1f ps" $corner $value }]] ", "]]
  }
}

# End a pass that changed the routed top: route the changed nets globally,
# save the database with its guides and the figures so far, and run the
# detailed route, fill and extraction in sessions of their own
# (flow/mxs_top/eco_route.tcl), since the router stops a session for good
# on DRT-1231
proc route_in_sessions {figures} {
  global_route -end_incremental
  set ::env(ECO_FIGURES) $::env(OBJECTS_DIR)/eco_figures.txt
  set channel [open $::env(ECO_FIGURES) w]
  puts $channel $figures
  close $channel
  write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
  eco_route_sessions $::top_eco_dir/eco_route.tcl $::env(RESULTS_DIR)/6_0_eco_placed.odb 4
}
