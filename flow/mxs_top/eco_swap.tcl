# Top post-route ECO, threshold swap pass: each delay buffer of the last
# pass (hold_last_*) whose endpoint misses setup at SS or hold at any
# corner takes the twin (SLVT, LVT or RVT) that meets both. The twin has the
# same footprint and pins, so the routing and the extracted parasitics
# stand. In run 6 the last pass's BUFx2 (RVT) took 31 ps at SS in front of
# u_slice_5/ingress_valid, which had 26.2 ps of setup, and sign-off's setup
# fell to -5.0 ps on four slice ingress_valid pins.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source [file dirname [info script]]/../mxs_slice/eco_procs.tcl
source [file dirname [info script]]/eco_procs.tcl
set started [clock seconds]

set ::env(CORNERS) "slow fast typical"
set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(TOP_SLICE_VIEWS)/mxs_slice_typical.lib"
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
load_top_timing $source_dir/6_final.spef
set figures [dict create before [top_figures before]]

# Worst slack of a pin at a corner, in the constraints' unit (ps), or ""
proc pin_slack {pin corner check} {
  set paths [find_timing_paths -to $pin -path_delay $check -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set db [ord::get_db]
set swapped 0
# Each delay buffer whose pin misses setup at SS or hold at any corner takes
# the threshold voltage, of SLVT, LVT and RVT, that meets both with the
# most setup; where none does, the one with the largest worst of the two.
# Run 6 needed SLVT for setup; on the rebuilt top of build E the SLVT twin
# left hold at -1.2 ps at FF where the RVT one missed setup by 4.8 ps
# (runs/top_route_5.rst).
proc buffer_slacks {pin} {
  set setup [pin_slack $pin slow max]
  set hold [tcl::mathfunc::min {*}[lmap corner {fast typical slow} { pin_slack $pin $corner min }]]
  return [list $setup $hold]
}
foreach inst [$block getInsts] {
  if {![string match hold_last_* [$inst getName]]} continue
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction==input"]
  if {[llength $loads] != 1} continue
  set pin [lindex $loads 0]
  set master [$inst getMaster]
  lassign [buffer_slacks $pin] setup hold
  if {$setup eq "" || ($setup >= 0 && $hold >= 0)} continue
  set best $master
  set best_key [list [expr {min($setup, $hold) >= 0}] [expr {min($setup, $hold) >= 0 ? $setup : min($setup, $hold)}]]
  set tried {}
  foreach flavor {SL L R} {
    set twin [$db findMaster [twin_name [$master getName] $flavor]]
    if {$twin eq "NULL"} {
      utl::error FLW 1362 "No $flavor twin of [$master getName]"
    }
    $inst swapMaster $twin
    lassign [buffer_slacks $pin] twin_setup twin_hold
    lappend tried [format "%s %.1f / %.1f" $flavor $twin_setup $twin_hold]
    set key [list [expr {min($twin_setup, $twin_hold) >= 0}] \
               [expr {min($twin_setup, $twin_hold) >= 0 ? $twin_setup : min($twin_setup, $twin_hold)}]]
    if {[lindex $key 0] > [lindex $best_key 0] || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
      set best $twin
      set best_key $key
    }
  }
  $inst swapMaster $best
  # Where no voltage meets both, the buffer's driver, if the buffer is its
  # only load, joins the choice: every pair of the two cells' voltages is
  # tried, and the pair that meets both with the most setup is kept (on the
  # rebuilt top, u_slice_2/ingress_valid had setup 3.6 ps and hold -0.02 ps
  # with an LVT buffer behind an LVT port buffer)
  lassign [buffer_slacks $pin] setup hold
  set input_net [[$inst findITerm A] getNet]
  set driver [net_driver $input_net]
  if {($setup < 0 || $hold < 0) && $driver ne "" && [llength [$input_net getITerms]] == 2} {
    set driver_inst [$driver getInst]
    set driver_master [$driver_inst getMaster]
    set chosen ""
    foreach flavor {SL L R} {
      set twin [$db findMaster [twin_name [$master getName] $flavor]]
      $inst swapMaster $twin
      foreach driver_flavor {SL L R} {
        set driver_twin [$db findMaster [twin_name [$driver_master getName] $driver_flavor]]
        if {$driver_twin eq "NULL"} continue
        $driver_inst swapMaster $driver_twin
        lassign [buffer_slacks $pin] pair_setup pair_hold
        lappend tried [format "%s+%s %.1f / %.1f" $flavor $driver_flavor $pair_setup $pair_hold]
        if {$pair_setup >= 0 && $pair_hold >= 0 && ($chosen eq "" || $pair_setup > [lindex $chosen 2])} {
          set chosen [list $twin $driver_twin $pair_setup $pair_hold]
        }
      }
    }
    if {$chosen ne ""} {
      lassign $chosen best driver_best pair_setup pair_hold
      $inst swapMaster $best
      $driver_inst swapMaster $driver_best
      utl::info FLW 1366 [format "%s, driving %s, to %s with it as %s: setup at SS %.1f ps, worst hold %.1f ps" \
        [$driver_inst getName] [$inst getName] [$driver_best getName] [$best getName] $pair_setup $pair_hold]
    } else {
      $inst swapMaster $best
      $driver_inst swapMaster $driver_master
    }
  }
  if {[$inst getMaster] ne $master} {
    incr swapped
  }
  utl::info FLW 1363 [format "%s at %s: %s kept (was %s; setup at SS / worst hold, ps: %s)" \
    [$inst getName] [get_full_name $pin] [$best getName] [$master getName] [join $tried ", "]]
}
utl::info FLW 1365 "$swapped delay buffers swapped to another threshold voltage"
dict set figures after [top_figures after]
report_figures $figures

# The routing stands, so the result is written as the stage that the
# finish step starts from
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
eco_time "Swap" $started
