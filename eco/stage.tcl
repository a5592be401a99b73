# Egress drain ECO of a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::eco_dir [file dirname [file normalize [info script]]]
source $::eco_dir/../flow/mxs_slice/eco_procs.tcl
source $::eco_dir/patch.tcl
source $::eco_dir/bins.tcl
source $::eco_dir/../flow/mxs_slice/ingress_holds.tcl

# The slice's ingress control ports take their hold delay on the short
# branches before the hold repair, as in the slice's own flow
proc ingress_holds_of_slice {block margin refresh_command} {
  if {[$block getName] eq "mxs_slice"} {
    ingress_holds $margin $refresh_command
  }
}

# Half-perimeter wire length of every signal net, in um
proc total_hpwl {block} {
  set dbu [$block getDbUnitsPerMicron]
  set total 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    set total [expr {$total + double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  }
  return $total
}

# Take the wires off every net whose pins changed or moved
proc unroute_changed {block placed extra} {
  set touched [nets_of_changed_cells $block $placed]
  foreach name $extra {
    dict set touched $name 1
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 1311 "Wires removed from $destroyed of [dict size $touched] changed nets"
  return [dict size $touched]
}

# Route the changed nets, and stop on any that stay open
proc route_changed {stem incremental} {
  if {$incremental} {
    global_route -end_incremental
  } else {
    global_route -allow_congestion -verbose
  }
  eco_detailed_route $::env(REPORTS_DIR)/${stem}_drc.rpt
  if {![design_is_routed]} {
    utl::error FLW 1312 "Nets left unrouted after $stem"
  }
  report_route_markers $::env(REPORTS_DIR)/${stem}_drc.rpt
}

# Extract the routed block and time it with both corners. Extraction drops
# the router's patches from the wires, so it runs on a written copy in a
# session of its own and this session keeps its wires. The copy stays, so
# that a later run can start from it.
proc extract_and_time {label} {
  set copy $::env(OBJECTS_DIR)/$label.odb
  set spef $::env(OBJECTS_DIR)/$label.spef
  write_db $copy
  exec env ECO_EXTRACT_DB=$copy ECO_EXTRACT_SPEF=$spef \
    openroad -no_init -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] -exit $::eco_dir/extract.tcl >@ stdout 2>@ stderr
  load_timing $spef
  summarize $label
}

set work $::env(OBJECTS_DIR)
set post_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {[info exists ::env(ECO_RESUME_PLACED)]} {
  # Start again from the patched and repaired database that an earlier run
  # of this stage kept before its route of the whole block
  read_db $::env(ECO_RESUME_PLACED)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  clear_clock_ndr $block
  route_changed 6_eco_patch_route 0
  extract_and_time patched
} elseif {[info exists ::env(ECO_RESUME)]} {
  # Start again from a patched and routed database that an earlier run of
  # this stage kept, with the parasitics extracted from it
  read_db $::env(ECO_RESUME)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  load_timing $work/patched.spef
  summarize patched
} elseif {[info exists ::env(ECO_MEND)]} {
  # Mend a routed and filled result of this stage (make eco-slice-mend): the
  # repair below on the parasitics extracted from it, with the fillers
  # taken out so that sized cells can be legalized. The nets with router
  # markers keep their wires: the route session starts from the markers
  # that the database has, which taking those nets' wires off had raised
  # from 373 to 4,984 in run 10 (runs/eco_slice_2.rst).
  read_db $::env(ECO_MEND)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  remove_fillers
  load_timing $::env(ECO_MEND_SPEF)
  summarize routed
  set keep_marked 1
} elseif {[info exists ::env(ECO_RESUME_RAW)]} {
  # Place the patch again, from the patched database before placement that
  # an earlier run of this stage kept (patched_raw.odb), with the frozen
  # slice's parasitics for the nets that they cover
  read_db $::env(ECO_RESUME_RAW)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
  load_timing $::env(ECO_FROZEN)/6_final.spef
  source [file rootname $::env(ECO_RESUME_RAW)].tcl
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
  if {$route eq "incremental"} {
    utl::error FLW 1331 "ECO_RESUME_RAW needs ECO_ROUTE full or all"
  }
  set incremental 0
} else {
  # Load the frozen routed database
  set frozen $::env(ECO_FROZEN)
  read_db $frozen/6_final.odb
  # The top places and routes against the ECO'd slice's abstract, not the
  # frozen one that its database holds
  if {[info exists ::env(ECO_RELINK_LEFS)]} {
    foreach lef $::env(ECO_RELINK_LEFS) {
      relink_macro_view $lef
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
  load_timing $frozen/6_final.spef
  summarize frozen

  # Work out the patch from the frozen netlist and the resynthesized one
  eco_dump_netlist $block $work/frozen_netlist.txt
  set liberty [lsearch -all -inline -not [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_*.lib*] *SRAM*]
  set cones [list python3 $::eco_dir/cones.py $work/frozen_netlist.txt $::env(ECO_NEW_NETLIST) \
    --liberty {*}$liberty --skip-outputs scan_out* --work $work/proof]
  # ECO_RECTIFY=1 changes matched routed gates in place (eco/cones.py
  # --rectify) rather than copying their new cones
  if {[info exists ::env(ECO_RECTIFY)] && $::env(ECO_RECTIFY)} {
    lappend cones --rectify
  }
  exec {*}$cones --chains $frozen/scan_chains.txt --patch $work/patch.txt \
    --chains-out $::env(RESULTS_DIR)/scan_chains.txt --report $::env(REPORTS_DIR)/6_eco_cones.txt >@ stdout 2>@ stderr

  # Take out the fillers and note every cell's place
  remove_fillers
  set placed [placement_snapshot $block]
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)

  # Incremental global routing follows the nets that change from here on.
  # A patch of thousands of cells can take it longer than a whole new global
  # route, which ECO_ROUTE=full takes instead; the detailed router then still
  # routes only the nets without wires. ECO_ROUTE=all routes every net again.
  set route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "incremental"}]
  set incremental [expr {$route eq "incremental"}]
  if {$incremental} {
    global_route -start_incremental
  }

  # Apply the patch, then check every endpoint against the new netlist
  set frozen_hpwl [total_hpwl $block]
  lassign [eco_apply_patch $block $work/patch.txt] added patch_nets removed
  eco_dump_netlist $block $work/patched_netlist.txt
  exec python3 $::eco_dir/cones.py $work/patched_netlist.txt $::env(ECO_NEW_NETLIST) \
    --liberty {*}$liberty --skip-outputs scan_out* --check --seed 7 >@ stdout 2>@ stderr

  # Kept with what the placement below reads, so that ECO_RESUME_RAW can
  # place the patch again (not after an incremental global route start)
  if {!$incremental} {
    write_db $work/patched_raw.odb
    set channel [open $work/patched_raw.tcl w]
    foreach variable {placed added patch_nets frozen_hpwl} {
      puts $channel [list set $variable [set $variable]]
    }
    close $channel
  }
}

if {![info exists ::env(ECO_RESUME_PLACED)] && ![info exists ::env(ECO_RESUME)] && ![info exists ::env(ECO_MEND)]} {
  # Place the copied cells among the others, which stay where they are:
  # global placement of the new cells alone, from the places that the patch
  # gave them. On the slice's patch it took the wire length from 170,421 to
  # 154,797 um before legalization (133,474 um frozen).
  utl::info FLW 1319 [format "Wire length, half perimeter: %.0f um as patched" [total_hpwl $block]]
  #
  # ECO_SPREAD_WINDOW (x0 y0 x1 y1 in um) places more cells again with
  # them: inside the window, the cells that the frozen check lets move
  # (numbered gates, hold and placement buffers) and the registers that
  # ECO_SPREAD_REGISTERS names. Without it the slice's copied fanout
  # counter cones packed the 5 um bins above VOQ memory 7 to 73-76%, where
  # the route of runs 8 to 10 kept its last hundreds of markers
  # (runs/eco_slice_1.rst), since the counters that they feed stayed put.
  set spread_window [expr {[info exists ::env(ECO_SPREAD_WINDOW)] ? $::env(ECO_SPREAD_WINDOW) : ""}]
  set spread_registers [expr {[info exists ::env(ECO_SPREAD_REGISTERS)] ? $::env(ECO_SPREAD_REGISTERS) : ""}]
  if {$spread_window ne ""} {
    report_window_fill "before the placement" [bin_fill $block 5.0] 5.0 $spread_window
  }
  set locked {}
  set freed 0
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      if {$spread_window ne "" && [spread_cell $inst $spread_window $spread_registers]} {
        incr freed
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 1330 "Global placement of the new cells with $freed cells of the frozen slice"
  global_placement -skip_initial_place -density $::env(ECO_PLACE_DENSITY) -pad_left 0 -pad_right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Legalize the copied cells with a site of padding on each side. Without
  # it they stood at 74% of the cell area in a 10 x 20 um window at (30,
  # 110) um of the slice, where 160 of run 8's 207 markers after its route
  # were, 729 of the window's 1,219 cells being copied ones.
  set copied [get_cells -quiet $added]
  if {[llength $copied]} {
    set_placement_padding -instances $copied -left 1 -right 1
  }
  legalize_changed $block $placed
  if {[llength $copied]} {
    set_placement_padding -instances $copied -left 0 -right 0
  }
  utl::info FLW 1318 [format "Wire length, half perimeter: %.0f um frozen, %.0f um patched and legalized" \
    $frozen_hpwl [total_hpwl $block]]
  if {$spread_window ne ""} {
    report_window_fill "after the placement" [bin_fill $block 5.0] 5.0 $spread_window
  }
  # ECO_PLACE_ONLY=1 judges the placement at global route: every wire off,
  # a global route of the whole block, its overflow in the log, and the
  # placed database kept as spread_trial.odb (or ECO_TRIAL_NAME.odb)
  if {[info exists ::env(ECO_PLACE_ONLY)] && $::env(ECO_PLACE_ONLY)} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    clear_clock_ndr $block
    write_db $work/[expr {[info exists ::env(ECO_TRIAL_NAME)] ? $::env(ECO_TRIAL_NAME) : "spread_trial"}].odb
    global_route -allow_congestion -verbose
    exit
  }
  if {$route eq "all"} {
    set rerouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    utl::info FLW 1315 "Wires removed from all $rerouted routed nets"

    # With every wire gone, repair on estimated parasitics before routing,
    # with the margins that the flow's own repair takes: slew and
    # capacitance first (482 pins over at SS without it, on the second run),
    # then setup and hold. The repair on the extracted wires follows the
    # route.
    if {$post_repair} {
      set placed [placement_snapshot $block]
      set estimated 1
      estimate_parasitics -placement
      repair_design -verbose
      # On the first run the worst slack stood at -29.9 ps from the 996th
      # iteration on, and 2,800 more iterations took 25 minutes for the total
      # alone, which the repair after routing takes up again
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_iterations 1200 -verbose
      ingress_holds_of_slice $block $::env(HOLD_SLACK_MARGIN) {estimate_parasitics -placement}
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
      summarize "estimated repair"
      legalize_changed $block $placed
    }
    clear_clock_ndr $block
    # Kept, so that ECO_RESUME_PLACED can start again from the route
    write_db $work/placed.odb
  } else {
    unroute_changed $block $placed $patch_nets
  }
  route_changed 6_eco_patch_route $incremental
  extract_and_time patched

  # After placement estimates, the repair on the extracted wires stops in
  # this session (EST-0104, inconsistent parasitics state, in its first
  # setup repair on the slice in run 9), so it goes on in a session of its
  # own from the routed database just kept, as ECO_RESUME does
  if {[info exists estimated]} {
    exec env ECO_RESUME=$work/patched.odb \
      openroad -no_init -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
      -exit $::eco_dir/stage.tcl >@ stdout 2>@ stderr
    exit
  }
}

# Repair on the extracted wires: slew first, as the slice's own ECO stage
# does, then setup and hold. The margins cover the wires of the cells that
# the repair adds, which are not extracted yet. Its few changed nets take
# the incremental global route. ECO_REPAIR=0 leaves the repair out.
if {$post_repair} {
  set placed [placement_snapshot $block]
  global_route -start_incremental

  # A mend's own edits (make eco-slice-mend ECO_MEND_EDITS="FILE ..."), in
  # order after the snapshot, so that the cells they move or rewire count
  # as changed
  if {[info exists ::env(ECO_MEND_EDITS)]} {
    foreach edit $::env(ECO_MEND_EDITS) {
      source $edit
    }
  }

  # Walk the clock trees from the clock pins through buffers and gates, so
  # that the slew repair leaves them alone
  set clock_nets [dict create]
  set pending {}
  foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      foreach output {GCLK Y} {
        set driven [[$iterm getInst] findITerm $output]
        if {$driven ne "NULL" && [$driven getNet] ne "NULL" && ([$master findMTerm A] ne "NULL" || $output eq "GCLK")} {
          lappend pending [$driven getNet]
        }
      }
    }
  }

  # Size the drivers of nets near the slew limit, and split the loads of those
  # that no size serves
  set slew_target [expr {0.9 * 320.0}]
  set unsized [size_slow_drivers [list nets_over $slew_target $clock_nets] $slew_target]
  foreach net $unsized {
    split_loads $net 16
  }
  # Setup by sizing and swaps alone on extracted parasitics: a buffer added
  # or removed here is timed with no wire until the repair route (as on the
  # top, where two split buffers took 128.6 ps on a grant path)
  repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
  ingress_holds_of_slice $block 10 {}
  repair_timing -hold -hold_margin 10 -verbose
  summarize "repair"

  # The patch route's leftover markers: their nets are routed again with
  # the repair's, as the slice's own post-route stage does
  set patch_report $::env(REPORTS_DIR)/6_eco_patch_route_drc.rpt
  set marked [expr {[file exists $patch_report] && ![info exists keep_marked] ? [marker_nets $patch_report] : {}}]
  utl::info FLW 1307 "[llength $marked] nets with a marker after the patch route are routed again"
  legalize_changed $block $placed
  set repaired [unroute_changed $block $placed $marked]

  # Those nets are routed in OpenROAD sessions of their own, as the slice's
  # own post-route stage does: a session that ends with router markers or
  # stops with DRT-1231 hands their nets to the next one, which starts from
  # the database that it saved. In one session, run 9's repair route stood
  # at 13,076 markers after its first round and 2,094 after its seventh.
  # make starts them (eco/route.tcl) once this session has ended, so that
  # no idle session holds the database beside them. The route script fills,
  # extracts, times and writes the stage's result.
  global_route -end_incremental
  write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
  utl::info FLW 1314 "Repair: $repaired nets routed again"
  exit
}

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the stage that the finish step starts from, and time it
write_db $::env(RESULTS_DIR)/6_1_fill.odb
extract_and_time after

# Write the constraints as read on the new tree
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
