# Slice post-route ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/eco_procs.tcl

# Load the routed slice
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef $source_dir/6_final.spef
load_timing $spef
summarize before

# The clock tree's buffers and gates, and its nets
lassign [slice_clock_tree $block] clock_cells clock_nets

# Swap the tree's buffers and pads to their SLVT twins, which have the same
# footprint and pins, so the routing stands. Two groups take LVT instead.
# The gates do because SLVT gates clock the gated branches early against the
# padded ungated ones, which cut setup at SS from 10.8 to 7.4 ps. The memory
# branch, which the register latency leaves out, does because SLVT raised the
# static drop at the memory tap from 4.0 to 5.0 mV, above the VOQ memories'.
set db [ord::get_db]
set swapped [dict create]
foreach inst $clock_cells {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL" || [llength [registers_below $inst]] == 0} {
    set flavor L
  } else {
    set flavor SL
  }
  set twin [$db findMaster [twin_name [[$inst getMaster] getName] $flavor]]
  if {$twin eq "NULL"} {
    utl::error FLW 1201 "No $flavor twin of [[$inst getMaster] getName] for [$inst getName]"
  }
  if {$twin ne [$inst getMaster]} {
    dict incr swapped "[[$inst getMaster] getName] to [$twin getName]"
    $inst swapMaster $twin
  }
}
dict for {change count} $swapped {
  utl::info FLW 1202 "Clock tree: $count cells $change"
}

# Read the constraints again, so that the port budgets count from the faster
# tree's mean arrival
load_timing $spef
summarize "clock swap"

# Take out the fillers and start incremental global routing, which follows
# the nets that change from here on
remove_fillers
set placed [placement_snapshot $block]
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# Size up the drivers of nets whose slew is within a tenth of the limit at
# either corner. The extracted wires stay as they are, so each size is
# judged on real parasitics. The limit is the library's 320 ps.
set slew_target [expr {0.9 * 320.0}]
set unsized [size_slow_drivers [list nets_over $slew_target $clock_nets] $slew_target]

# Split the loads of nets that no driver size serves into groups of about
# 16 by place, each behind a buffer at its centre
foreach net $unsized {
  split_loads $net 16
}

# Repair hold at the fast corner, the ingress control ports' on their short
# branches first. The margin covers the new wires, which are not extracted
# yet.
source [file dirname [info script]]/ingress_holds.tcl
ingress_holds 10 {}
repair_timing -hold -hold_margin 10 -verbose
summarize "sizing and hold repair"

# Legalize new and resized cells around the rest, which stay locked
legalize_changed $block $placed

# Take the wires off every net whose pins changed or moved, and off the nets
# that the router left a marker on
set touched [nets_of_changed_cells $block $placed]
foreach name [marker_nets $::env(ECO_SOURCE_DRC)] {
  dict set touched $name 1
}
set destroyed [remove_wires $block $touched]
utl::info FLW 1204 "Wires removed from $destroyed of [dict size $touched] changed nets"

# Route the changed nets globally, and save the database with its guides.
# Detailed routing, fill and extraction follow in sessions of their own.
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
eco_route_sessions [file dirname [info script]]/eco_route.tcl $::env(RESULTS_DIR)/6_0_eco_placed.odb 4
