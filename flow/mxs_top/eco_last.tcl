# Top post-route ECO, last pass: the endpoints that the second pass leaves
# are mended on its routed and extracted database, with no clock change.
# Setup by sizing and swaps alone; hold by repair_timing, then by a delay
# buffer in front of each endpoint pin that still misses hold and has the
# setup slack to carry it (run 6's second pass: the hold repair left the
# slice pins behind the ingress_valid port buffers at -8.1 ps at FF).
# The changed nets are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/../mxs_slice/eco_procs.tcl
source [file dirname [info script]]/eco_procs.tcl
set started [clock seconds]

# Read the typical corner too, where sign-off judges hold and clock slew
set ::env(CORNERS) "slow fast typical"
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(TOP_SLICE_VIEWS)/mxs_slice_typical.lib"
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set marked [marker_nets $::env(ECO_SOURCE_DRC)]
load_top_timing $source_dir/6_final.spef
set figures [dict create before [top_figures before]]

remove_fillers
set placed [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
suppress_message RSZ 75

# Setup by sizing and swaps alone, since a buffer added here is timed with
# no wire until the route
repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose

# Worst slack of a pin at a corner, in the constraints' unit (ps), or ""
# when no path ends there
proc pin_slack {pin corner check} {
  set paths [find_timing_paths -to $pin -path_delay $check -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Hold endpoints left under 3 ps at any corner: a BUFx2 in front of the pin
# where setup at SS keeps 25 ps to spare, the delay of an RVT BUFx2 at SS,
# or an SLVT BUFx2 where it keeps 15 ps. The swap pass (eco_swap.tcl) then
# picks each buffer's threshold voltage on the routed wires. On the rebuilt
# top of build E the 25 ps bar alone left hold at -4.8 and -3.6 ps at FF
# on u_slice_0 and u_slice_1's ingress_valid pins, whose setup at SS had
# 20.4 and 18.5 ps (runs/top_route_5.rst).
set hold_pins [dict create]
foreach corner {fast typical slow} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 3 \
                  -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $hold_pins $pin] || $slack < [dict get $hold_pins $pin]} {
      dict set hold_pins $pin $slack
    }
  }
}
set inserted 0
dict for {pin slack} $hold_pins {
  set setup [pin_slack [get_pins $pin] slow max]
  if {$setup eq "" || $setup < 15.0 || ($setup < 25.0 && $slack >= 0.0)} {
    utl::warn FLW 1360 [format "Hold %.1f ps at %s left: setup at SS has %s ps" $slack $pin $setup]
    continue
  }
  set buffer_cell [expr {$setup >= 25.0 ? "BUFx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_SL"}]
  set iterm [$block findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {[$box xCenter] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[$box yCenter] / double([$block getDbUnitsPerMicron])}]
  incr inserted
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name hold_last_$inserted -net_name hold_last_net_$inserted
  lappend ::eco_nets hold_last_net_$inserted
  utl::info FLW 1361 [format "Delay buffer hold_last_%d (%s) in front of %s (hold %.1f ps, setup at SS %.1f ps)" \
    $inserted $buffer_cell $pin $slack $setup]
}
dict set figures repair [top_figures repair]

# Legalize new and resized cells around the rest, which stay locked
legalize_changed $block $placed
report_changes $placed $masters

# Take the wires off every net whose pins changed or moved, and off the
# nets that the router left a marker on
set touched [changed_nets $placed]
foreach name $marked {
  dict set touched $name 1
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 1316 "Wires removed from $destroyed of [dict size $touched] changed nets"

# Route the changed nets, fill and extract
route_in_sessions $figures
eco_time "ECO" $started
