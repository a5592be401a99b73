# Functional patch procedures

# Write the block's cells, pins and ports for eco/cones.py
proc eco_dump_netlist {block path} {
  set out [open $path w]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    puts $out "master $name [$master getType]"
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      puts $out "mterm $name [$mterm getName] [$mterm getIoType]"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "port [$bterm getName] [$bterm getIoType] $net_name"
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $out "inst [$inst getName] [[$inst getMaster] getName] $x $y"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      puts $out "pin [[$iterm getMTerm] getName] [$net getName]"
    }
  }
  close $out
}

proc eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1301 "Patch names net $name, which is not in the block"
  }
  return $net
}

proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1302 "Patch names cell $name, which is not in the block"
  }
  return $inst
}

proc eco_find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1303 "Cell [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Apply a patch that eco/cones.py wrote. Returns the names of the cells it
# added, the nets it touched and the count of cells it removed.
proc eco_apply_patch {block path} {
  set db [ord::get_db]
  set added {}
  set touched [dict create]
  set removed 0
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    set kind [lindex $fields 0]
    switch -- $kind {
      net {
        odb::dbNet_create $block [lindex $fields 1]
      }
      cell - flop {
        lassign [lrange $fields 1 4] name master_name x y
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          utl::error FLW 1304 "No master $master_name for $name"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $name
      }
      connect {
        lassign [lrange $fields 1 3] name pin net_name
        set net [eco_find_net $block $net_name]
        [eco_find_iterm [eco_find_inst $block $name] $pin] connect $net
        dict set touched $net_name 1
      }
      move {
        lassign [lrange $fields 1 3] name pin net_name
        set iterm [eco_find_iterm [eco_find_inst $block $name] $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          dict set touched [$old getName] 1
          $iterm disconnect
        }
        $iterm connect [eco_find_net $block $net_name]
        dict set touched $net_name 1
      }
      remove {
        set inst [eco_find_inst $block [lindex $fields 1]]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
          }
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      default {
        utl::error FLW 1305 "Unknown patch line: $line"
      }
    }
  }
  close $channel

  # Drop the nets that the removed cells leave with no pin
  set dropped 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset touched $name
      incr dropped
    }
  }
  utl::info FLW 1306 "Patch: [llength $added] cells added, $removed removed, [dict size $touched] nets touched, $dropped nets dropped"
  return [list $added [dict keys $touched] $removed]
}
