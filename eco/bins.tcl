# Egress drain ECO: cell fill of the rows by bins, and the cells that a
# placement of the patch may move besides its own (eco/stage.tcl,
# eco/mend.tcl)

# Fill of each bin of a grid over the core: the share of the bin's row area
# that standard cells cover, memories and fillers left out. Returns a dict
# from {column row} to the fill.
proc bin_fill {block size} {
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($size * $dbu)}]
  set fill [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    for {set column [expr {$x0 / $step}]} {$column <= ($x1 - 1) / $step} {incr column} {
      for {set row [expr {$y0 / $step}]} {$row <= ($y1 - 1) / $step} {incr row} {
        set overlap [expr {double(min($x1, ($column + 1) * $step) - max($x0, $column * $step))
                           * (min($y1, ($row + 1) * $step) - max($y0, $row * $step))}]
        dict set fill [list $column $row] [expr {[dict exists $fill [list $column $row]] ? [dict get $fill [list $column $row]] + $overlap : $overlap}]
      }
    }
  }
  set area [expr {double($step) * $step}]
  dict for {key covered} $fill {
    dict set fill $key [expr {$covered / $area}]
  }
  return $fill
}

# Bins of a window over a fill, by fill, as a list of {column row fill}
proc full_bins {fill size window floor} {
  lassign $window wx0 wy0 wx1 wy1
  set found {}
  dict for {key value} $fill {
    lassign $key column row
    set cx [expr {($column + 0.5) * $size}]
    set cy [expr {($row + 0.5) * $size}]
    if {$cx >= $wx0 && $cx <= $wx1 && $cy >= $wy0 && $cy <= $wy1 && $value > $floor} {
      lappend found [list $column $row $value]
    }
  }
  return [lsort -real -decreasing -index 2 $found]
}

proc report_window_fill {label fill size window} {
  set bins [full_bins $fill $size $window 0.0]
  set over 0
  foreach bin $bins {
    if {[lindex $bin 2] > 0.66} {
      incr over
    }
  }
  utl::info FLW 1420 [format "%s: %d bins of %.0f um in the window, %d over 66%%, fullest %.1f%%" \
    $label [llength $bins] $size $over [expr {100.0 * [lindex $bins 0 2]}]]
}

# Whether a cell of the frozen slice is placed again with the patch's
# cells: inside the window (x0 y0 x1 y1 in um), a cell that the frozen
# check lets move (a numbered gate, a hold or placement buffer; clock
# cells aside) or a register that one of the name patterns names
proc spread_cell {inst window registers} {
  set name [$inst getName]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign $window x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach pattern $registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  if {[$inst findITerm CLK] ne "NULL" || [string match clock_* $name]} {
    return 0
  }
  return [regexp {^(_[0-9]+_|hold[0-9]+|place[0-9]+)$} $name]
}
