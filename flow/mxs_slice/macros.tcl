# Port slice macro placement

source $::env(FLOW_DIR)/plan.tcl

# Instances of a master, in name order
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set banks [instances_of $block fakeram_256x128]
set voqs [instances_of $block fakeram7_64x21]
if {[llength $banks] != 4 || [llength $voqs] != 8} {
  utl::error FLW 911 "Expected 4 banks and 8 VOQ memories, found [llength $banks] and [llength $voqs]"
}

# Place the banks in two facing pairs. The first of each pair is mirrored so
# that its pins, on the west edge in R0, face the channel between the two.
set x $bank_x0
foreach bank $banks orientation {MY R0 MY R0} step [list $channel $back_gap $channel 0] {
  place_macro -macro_name $bank -location [list $x $bank_y0] -orientation $orientation
  set x [expr {$x + $bank_width + $step}]
}

# Stack the VOQ memories, VOQ 0 at the south, pins facing the scheduler
set y $voq_y0
foreach voq $voqs {
  place_macro -macro_name $voq -location [list $voq_x $y] -orientation R0
  set y [expr {$y + $voq_height + $voq_gap}]
}

# Fix them for the rest of the flow
foreach inst [concat $banks $voqs] {
  [$block findInst $inst] setPlacementStatus FIRM
}

