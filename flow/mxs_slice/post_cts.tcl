# Timing repair after the clock tree

# Buffer the scan enable, which reaches every scan flip-flop straight from its
# pin. Placement's port buffers skip it because each mode holds it constant,
# but it switches when the mode changes, so it needs a tree within the
# library's slew and load limits like any other net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findBTerm scan_en] getFirstPinLocation] found pin_x pin_y
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell BUFx4f_ASAP7_75t_L \
  -location [list [expr {$pin_x / double($dbu) + 1.0}] [expr {$pin_y / double($dbu)}]] \
  -buffer_name scan_enable_buffer -net_name scan_enable
estimate_parasitics -placement
repair_design -verbose

# Build the top of the tree over the gates' trees
source $::env(FLOW_DIR)/clock_top.tcl

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(MXS_SDC)
estimate_parasitics -placement

# Hold delay of the ingress control ports on their short branches, ahead of
# the repair, which would put it on the port's net
source $::env(FLOW_DIR)/ingress_holds.tcl
ingress_holds $::env(HOLD_SLACK_MARGIN) {estimate_parasitics -placement}

repair_timing_helper
detailed_placement
check_placement -verbose

# Centre the memory tap on the nearest M5 supply strap once it is legal. The
# tree top centres it on the strap nearest the memory pins' centre, which
# lies over bank 0, and legalization put it back in bank channel 0, 1.9 um
# of rail from the channel's strap, where it dropped 0.624% in build B.
set memory_tap NULL
foreach inst [$block getInsts] {
  if {[string match clock_memory_tap* [$inst getName]]} {
    set memory_tap $inst
  }
}
if {$memory_tap eq "NULL"} {
  utl::error FLW 962 "No memory tap to centre on its strap"
}
set tap_box [$memory_tap getBBox]
set tap_x [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
set tap_y [expr {([$tap_box yMin] + [$tap_box yMax]) / 2}]
set strap_x $tap_x
set strap_distance inf
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
    if {[$wire yMin] > $tap_y || [$wire yMax] < $tap_y} continue
    set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
    if {abs($x - $tap_x) < $strap_distance} {
      set strap_distance [expr {abs($x - $tap_x)}]
      set strap_x $x
    }
  }
}
$memory_tap setLocation [expr {[$tap_box xMin] + $strap_x - $tap_x}] [$tap_box yMin]
detailed_placement
check_placement -verbose
set tap_box [$memory_tap getBBox]
utl::info FLW 963 [format "Memory tap moved %.2f um onto its strap, now %.2f um from it" \
  [expr {($strap_x - $tap_x) / double($dbu)}] [expr {abs(([$tap_box xMin] + [$tap_box xMax]) / 2 - $strap_x) / double($dbu)}]]
