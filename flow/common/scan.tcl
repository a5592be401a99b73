# Scan stitching procedures

# Order flip-flops in bands 5 um wide, snaking across the bands in the given
# direction. East and west take columns, north and south take rows.
proc serpentine {flops direction} {
  set band_width [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$direction in {north south}} {
      lassign [list $y $x] x y
    }
    set column [expr {$x / $band_width}]
    if {$direction in {west south}} {
      set column [expr {-$column}]
    }
    set rank [expr {($column % 2) == 0 ? $y : -$y}]
    lappend keyed [list $column $rank $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Net that a scan input feeds, past its port buffer
proc scan_source {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)[0-9x]} [$master getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} {
          return [$other getNet]
        }
      }
    }
  }
  return $net
}

# Drive a scan output from the last flip-flop of its chain. The RTL ties the
# port low, so the tie cell is cut off, and removed once it drives nothing.
proc drive_scan_output {block port last_net} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    utl::error FLW 931 "Scan output $port has no driver"
  }
  set inst [$driver getInst]
  if {[regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    set tie [[net_driver $tie_net] getInst]
    $input disconnect
    $input connect $last_net
  } else {
    set tie $inst
    $driver disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_[string map {[ _ ] {}} $port]"]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  if {[string match TIE* [[$tie getMaster] getName]]} {
    set tie_net [[net_driver_of $tie] getNet]
    if {$tie_net eq "NULL"} {
      odb::dbInst_destroy $tie
    } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
      odb::dbInst_destroy $tie
    }
  }
}

# Output pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Output pin of an instance
proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Link the chain from the scan input through every flip-flop's SI, and list
# it in the chain file for the shift simulation and the tester
proc stitch {block chain flops clock chain_file} {
  puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\]"
  set previous [scan_source $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    puts $chain_file "flop [$inst getName]"
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $previous
    }
  }
  drive_scan_output $block "scan_out\[$chain\]" $previous
  utl::info FLW 932 "Scan chain $chain has [llength $flops] flip-flops"
}
