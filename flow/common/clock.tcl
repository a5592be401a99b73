# Clock tree procedures

# Group registers by place, about size to a group, with rounds of k-means
# seeded along the list. A register left more than 10 um from its group's
# centre seeds a group of its own, because a long leaf wire through a crowded
# channel makes a late, slow clock edge. Entries are {iterm x y}; the result
# is a list of {centre members}.
proc group_by_place {entries size} {
  set reach [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set count [expr {max(1, ([llength $entries] + $size / 2) / $size)}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $entries [expr {$index * [llength $entries] / $count}]] 1 2]
  }
  while {1} {
    for {set round 0} {$round < 20} {incr round} {
      set members [lrepeat [llength $centres] {}]
      foreach entry $entries {
        lassign $entry iterm x y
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
        lset members $best [concat [lindex $members $best] [list $entry]]
      }
      set centres {}
      foreach group $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $group {
          set sum_x [expr {$sum_x + [lindex $entry 1]}]
          set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        set group_size [expr {max(1, [llength $group])}]
        lappend centres [list [expr {$sum_x / $group_size}] [expr {$sum_y / $group_size}]]
      }
    }
    set farthest ""
    set farthest_distance $reach
    foreach group $members centre $centres {
      foreach entry $group {
        set distance [expr {abs([lindex $entry 1] - [lindex $centre 0]) + abs([lindex $entry 2] - [lindex $centre 1])}]
        if {$distance > $farthest_distance} {
          set farthest $entry
          set farthest_distance $distance
        }
      }
    }
    if {$farthest eq ""} break
    lappend centres [lrange $farthest 1 2]
  }
  set groups {}
  foreach group $members centre $centres {
    if {[llength $group]} {
      lappend groups [list $centre $group]
    }
  }
  return $groups
}

# Drive each group of registers on a net from a leaf buffer at its centre
proc drive_groups {net_name groups name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach group $groups {
    lassign $group centre members
    set pins [lmap entry $members { get_pins "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]" }]
    insert_buffer -net $net_name -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
  }
}

# Registers' clock pins in the tree below an instance
proc registers_below {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master findMTerm GCLK] eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
          lappend found [get_pins "[[$load getInst] getName]/CLK"]
        } elseif {![$master isBlock]} {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return $found
}

# Mean late arrival at the slow corner, in ps
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Place of an instance, in um
proc place_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Place of an instance pin, in um
proc pin_place {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# STA pin of an instance pin
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Put one pad buffer in front of the early members on each net. Members are
# named in inputs (their input pins) and sinks (the clock pins they time by).
# A member is early when it is more than 18 ps short of the target, which is
# most of a pad, so that padding leaves the branches just under the target
# rather than over it. A pad that several members share stands at the net's
# driver and takes over its wires, so it is as strong as a tap.
proc pad_early {inputs sinks target} {
  set early {}
  dict for {name pins} $sinks {
    if {$target - [mean_arrival $pins] > 18.0} {
      dict lappend early [[[dict get $inputs $name] getNet] getName] $name
    }
  }
  dict for {net names} $early {
    set pins [lmap name $names { pin_of [dict get $inputs $name] }]
    if {[llength $names] > 1} {
      set driver ""
      foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      insert_buffer -net $net -load_pins $pins -buffer_cell $::tap_cell \
        -location [place_of $driver] -buffer_name clock_pad -net_name clock_pad_net
    } else {
      insert_buffer -load_pins $pins -buffer_cell $::pad_cell \
        -location [pin_place [dict get $inputs [lindex $names 0]]] -buffer_name clock_pad -net_name clock_pad_net
    }
  }
  return [dict size $early]
}

# Legalize new buffers and bring the estimates up to date
proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}
