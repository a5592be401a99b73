# Port slice pins

source $::env(FLOW_DIR)/plan.tcl

# Ports matching the patterns, buses in bit order
proc ports_matching {block patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $found} {
        lappend names $name
      }
    }
    foreach name [lsort -dictionary $names] {
      lappend found $name
    }
  }
  return $found
}

# Spread pins evenly over part of an edge, south to north, on M4
proc place_edge_pins {names x y_low y_high} {
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 901 "No ports to place between $y_low and $y_high"
  }
  set step [expr {($y_high - $y_low) / $count}]
  if {$step < 0.144} {
    utl::error FLW 902 "$count pins do not fit between $y_low and $y_high um"
  }
  set index 0
  foreach name $names {
    set y [expr {$y_low + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] \
      -pin_size {0.084 0.024} -force_to_die_boundary
    incr index
  }
}

set west 0.0
set east $die_x1

# Gather the groups
set transmit [ports_matching $block {xbar_tx_valid xbar_tx_last xbar_tx_data*}]
set receive [ports_matching $block {xbar_rx_valid xbar_rx_last xbar_rx_data*}]
set control [ports_matching $block {reg_* stat_* cfg_* rst_n}]
set scheduler [ports_matching $block {req_valid* req_stamp* grant* sched_*}]
set test [ports_matching $block {scan_en scan_in* scan_out*}]
set ingress [ports_matching $block {ingress_*}]
set egress [ports_matching $block {egress_valid egress_last egress_data*}]

# Check that every port has a place
set grouped [concat $transmit $receive $control $scheduler $test $ingress $egress clk]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $grouped} {
    utl::error FLW 903 "Port [$bterm getName] belongs to no pin group"
  }
}

# Place the west edge: transmit at the end of the read strip, the egress
# band's crossbar input at the north, scheduler and clock in the middle
set transmit_y1 [expr {$core_y0 + 20.5}]
set middle_y0 [expr {$transmit_y1 + 1.0}]
set middle_y1 [expr {$band_y0 - 2.0}]
set middle_y [expr {($middle_y0 + $middle_y1) / 2}]
place_edge_pins $transmit $west [expr {$core_y0 + 0.5}] $transmit_y1
place_edge_pins $control $west $middle_y0 [expr {$middle_y - 1.0}]
place_edge_pins clk $west [expr {$middle_y - 1.0}] [expr {$middle_y + 1.0}]
place_edge_pins [concat $scheduler $test] $west [expr {$middle_y + 1.0}] $middle_y1
place_edge_pins $receive $west $band_y0 [expr {$core_y1 - 0.5}]

# Place the east edge: egress opposite the crossbar input, ingress below it,
# above the bank row
place_edge_pins $egress $east $band_y0 [expr {$core_y1 - 0.5}]
place_edge_pins $ingress $east [expr {$bank_y1 + $halo}] [expr {$band_y0 - 0.5}]
