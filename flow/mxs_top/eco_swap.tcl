# Top post-route ECO, threshold swap pass: each delay buffer of the last
# pass (hold_last_*) whose endpoint misses setup at SS goes to its SLVT
# twin where hold at every corner keeps a positive slack. The twin has the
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
foreach inst [$block getInsts] {
  if {![string match hold_last_* [$inst getName]]} continue
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction==input"]
  foreach pin $loads {
    set setup [pin_slack $pin slow max]
    if {$setup eq "" || $setup >= 0} continue
    set master [$inst getMaster]
    set twin [$db findMaster [twin_name [$master getName] SL]]
    if {$twin eq "NULL"} {
      utl::error FLW 1362 "No SLVT twin of [$master getName]"
    }
    $inst swapMaster $twin
    set new_setup [pin_slack $pin slow max]
    set holds [lmap corner {fast typical slow} { pin_slack $pin $corner min }]
    if {$new_setup > $setup && [tcl::mathfunc::min {*}$holds] > 0} {
      incr swapped
      utl::info FLW 1363 [format "%s to %s: setup at SS at %s from %.1f to %.1f ps, hold at FF, TT, SS %s ps" \
        [$inst getName] [$twin getName] [get_full_name $pin] $setup $new_setup \
        [join [lmap h $holds { format %.1f $h }] ", "]]
    } else {
      $inst swapMaster $master
      utl::warn FLW 1364 [format "%s kept: as %s, setup at SS %.1f ps and hold %s ps at %s" \
        [$inst getName] [$twin getName] $new_setup [join [lmap h $holds { format %.1f $h }] ", "] \
        [get_full_name $pin]]
    }
  }
}
utl::info FLW 1365 "$swapped delay buffers swapped to SLVT"
dict set figures after [top_figures after]
report_figures $figures

# The routing stands, so the result is written as the stage that the
# finish step starts from
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
eco_time "Swap" $started
