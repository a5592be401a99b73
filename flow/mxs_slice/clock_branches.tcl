# Clock branches

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Estimate clock wires on M4 and M5, the layers that carry them. The
# platform's clock figure of 51 ohm/um is for the thin lower layers.
set_wire_rc -clock -layers {M4 M5}

# Take the memory clock pins off the clock net. The tree top gives each
# memory a buffer of its own, so the tree builder sees gates and registers only.
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend ::memory_clocks $inst
  }
}

# Sort the clock net's loads into gates and ungated registers
set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gates $inst
  } else {
    lappend free [list $iterm {*}[$inst getLocation]]
  }
}
utl::info FLW 940 "Clock net: [llength $gates] gates, [llength $free] ungated registers, [llength $::memory_clocks] memories"

# Group the ungated registers by place, about 16 to a group, with rounds of
# k-means seeded along the register list. A register left more than 10 um
# from its group's centre seeds a group of its own, because a long leaf wire
# through a crowded channel makes a late, slow clock edge.
set reach [expr {10.0 * $dbu}]
set group_count [expr {max(1, ([llength $free] + 8) / 16)}]
set centres {}
for {set index 0} {$index < $group_count} {incr index} {
  set seed [lindex $free [expr {$index * [llength $free] / $group_count}]]
  lappend centres [lrange $seed 1 2]
}
while {1} {
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat [llength $centres] {}]
    foreach entry $free {
      lassign $entry iterm x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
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
      set count [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set farthest ""
  set farthest_distance $reach
  foreach group $members centre $centres {
    lassign $centre cx cy
    foreach entry $group {
      set distance [expr {abs([lindex $entry 1] - $cx) + abs([lindex $entry 2] - $cy)}]
      if {$distance > $farthest_distance} {
        set farthest $entry
        set farthest_distance $distance
      }
    }
  }
  if {$farthest eq ""} break
  lappend centres [lrange $farthest 1 2]
}

# Drive each group from a leaf buffer at its centre. The tree builder skips
# a net that a buffer drives, and a group this small needs no more.
foreach group $members centre $centres {
  if {[llength $group] == 0} continue
  set pins {}
  foreach entry $group {
    set iterm [lindex $entry 0]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lassign $centre cx cy
  insert_buffer -net clk -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
    -buffer_name clock_free -net_name clock_free
  utl::info FLW 941 [format "Free group of %d registers at (%.1f, %.1f)" \
    [llength $group] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}

# Build trees under the gates only. The top, from the clock pin to the gates
# and free groups, is built after them to balance their delays.
set gate_nets {}
foreach gate $gates {
  lappend gate_nets [[[$gate findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -clk_nets [join $gate_nets " "] -sink_clustering_enable \
  -dont_use_dummy_load]
