# Top post-route ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/../mxs_slice/eco_procs.tcl
source [file dirname [info script]]/eco_procs.tcl
set started [clock seconds]

# Read the typical corner too, where sign-off judges hold and clock slew
set ::env(CORNERS) "slow fast typical"
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(TOP_SLICE_VIEWS)/mxs_slice_typical.lib"
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the routed top with its extracted parasitics. A trial on the clock
# tree or global route stage (ECO_TRIAL_STAGE) estimates them from placement
# instead and stops before routing. The global route estimate is not used,
# because the estimator stops on the first clock buffer taken out (EST-0104).
set source_dir $::env(ECO_SOURCE)
set trial [expr {[info exists ::env(ECO_TRIAL_STAGE)] ? $::env(ECO_TRIAL_STAGE) : ""}]
if {$trial eq ""} {
  read_db $source_dir/6_final.odb
  set parasitics $source_dir/6_final.spef
} else {
  read_db $source_dir/$trial.odb
  set parasitics placement
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$trial ne ""} {
  # Estimate clock wires on M5 to M7, as the clock tree stage does
  set_wire_rc -clock -layers {M5 M6 M7}
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set marked {}
if {$trial eq ""} {
  set marked [marker_nets $::env(ECO_SOURCE_DRC)]
}
load_top_timing $parasitics
set figures [dict create before [top_figures before]]
eco_time "Load" $started

# Find the slice pins, spine registers and spine taps in the tree of clk
set tree [clock_tree]
set slice_pins [lmap iterm [dict get $tree slice_pins] { pin_of $iterm }]
if {[llength $slice_pins] != 8} {
  utl::error FLW 1310 "Found [llength $slice_pins] slice clock pins in the tree of clk, not 8"
}
set taps [spine_taps $tree]
set tapped 0
foreach entry $taps {
  lassign $entry tap chain
  set registers [registers_below $tap]
  incr tapped [llength $registers]
  utl::info FLW 1311 [format "Spine tap %s drives %d registers behind %d chain buffers: %s" [$tap getName] \
    [llength $registers] [llength $chain] [join [lmap inst $chain { $inst getName }] " "]]
}
utl::info FLW 1312 "Taps reach $tapped of [llength [dict get $tree registers]] spine registers"
if {[llength $taps] == 0} {
  utl::error FLW 1313 "No spine tap found below clk"
}

# Take out the fillers and start incremental global routing, which follows
# the nets that change from here on
remove_fillers
set placed [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$trial eq ""} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
}

# Repeat clock nets over 90% of the 320 ps slew limit at SS ahead of the
# balance, so that the pass balances and repairs on them and the next pass
# times them routed
repeat_slow_clock_nets [dict get $tree nets] [expr {0.9 * 320.0}]
set tree [clock_tree]
set taps [spine_taps $tree]

# Pad early slice clock pins, which must stand within 20 ps of one another
balance_slice_pins $slice_pins 20.0

# Aim the spine at the slices' registers: the slice pins' mean arrival
# plus the slices' mean register latency behind the pin
set target [dict create]
foreach corner {slow fast} {
  set arrivals [slice_pin_arrivals $slice_pins $corner]
  dict set target $corner [expr {[tcl::mathop::+ {*}$arrivals] / 8.0 + [slice_latency $corner]}]
}
utl::info FLW 1314 [format "Slice registers at %.1f ps at SS and %.1f ps at FF" \
  [dict get $target slow] [dict get $target fast]]

# Balance each tap on the parasitics as read, by taking steps off its chain
# and padding it. The aim is 15 ps, half the 30 ps allowed, which leaves room
# for the new wires, which are timed without parasitics until the extraction.
set aim 15.0
foreach entry $taps {
  lassign $entry tap chain
  balance_tap $tap $target $aim
}

# Bring the spine's registers on port paths up to the slices' registers,
# since signoff holds all registers on port paths within 55.6 ps of their
# mean (run 5: the egress credit registers 101.6 ps early at SS)
balance_port_registers $target 20.0
eco_time "Clock balance" $started

# Repair clock pin slew at TT, aiming 10 ps under the 60 ps limit to leave
# room for the new wires
repair_clock_slew [dict get [clock_tree] nets] 50.0
dict set figures clock [top_figures clock]

# Size up the drivers of nets within a tenth of the 320 ps slew limit or
# over their capacitance limit. Nets that no size serves get their loads
# split in groups of 16 if they have more than 24, and a repeater halfway
# otherwise, since their slew then comes from the wire.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set slew_target [expr {0.9 * 320.0}]
proc slow_or_loaded {target clock_nets} {
  return [concat [nets_over $target $clock_nets] [capacitance_violators $clock_nets]]
}
# Output ports over the limit: their buffer moves beside the port and the
# wire from its source gets a repeater every 120 um (run 5: scan_out[12] at
# 1.0 ns, its buffer driving 90 fF to the spine's south end)
foreach name [slow_output_ports] {
  repeat_to_port $name 120.0
}
set unsized [size_slow_drivers [list slow_or_loaded $slew_target $clock_nets] $slew_target]
foreach net $unsized {
  if {[llength [get_pins -of_objects $net -filter "direction==input"]] > 24} {
    split_loads $net 16
  } else {
    repeat_halfway $net
  }
}
eco_time "Slew" $started

# Repair setup, then hold at every corner. The margins cover the new and
# rerouted wires, which the repair times without parasitics: the setup
# margin is the pass's (ECO_SETUP_MARGIN, 10 ps by default), the hold
# margin 10 ps. Rebuffering has no estimate to work from on extracted
# parasitics and warns on every net it tries (RSZ-0075).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
utl::info FLW 1356 "Setup repair margin $setup_margin ps"
suppress_message RSZ 75

# On extracted parasitics, repair setup by sizing and swaps alone, because
# a buffer added or removed here is timed with no wire until the route (two
# split buffers took 128.6 ps on a grant path in run 5's second pass)
set setup_moves {}
if {$trial eq ""} {
  set setup_moves {-skip_buffering -skip_buffer_removal}
}
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning {*}$setup_moves -verbose
repair_timing -hold -hold_margin 10 -verbose
dict set figures repair [top_figures repair]
eco_time "Timing repair" $started

# Legalize new and resized cells around the rest, which stay locked
legalize_changed $block $placed
report_changes $placed $masters

# Estimate the trial again with the new cells in place, and stop
if {$trial ne ""} {
  load_top_timing $parasitics
  dict set figures after [top_figures after]
  report_figures $figures
  eco_time "Trial" $started
  exit
}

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
