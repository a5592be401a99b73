# Hand-off views of a level

# One task a session: func or scan_shift writes that mode's SDC, and SS, TT
# or FF that corner's Liberty. The Liberty tasks run alone, because with
# several corners loaded the fast view takes the slow clock-to-output.
set level $::env(HANDOFF_LEVEL)
set database $::env(HANDOFF_DATABASE)
set out $::env(HANDOFF_OUT)
set task $::env(HANDOFF_TASK)
if {$task ni {func scan_shift SS TT FF}} {
  error "Unknown hand-off task $task"
}
set corner [expr {$task in {SS TT FF} ? $task : "SS"}]
puts "handoff: $level $task from $database"

# Read the kit Liberty of the corner, the files that the platform lists
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {RVT LVT SLVT} {
  foreach {family issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${threshold}_${corner}_nldm_$issue
  }
}

# Read the SRAMs into the slice, and the slice model that the top was built
# on into the top. The SRAMs' Liberty stays out of the top, so that its SDC
# names no SRAM library.
if {$level eq "mxs_slice"} {
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram7_64x21.lib
} else {
  set slice_lib $::env(HANDOFF_SLICE_VIEWS)/mxs_slice_[dict get {SS slow TT typical FF fast} $corner].lib
  puts "handoff: slice model $slice_lib"
  read_liberty $slice_lib
}
read_db $database
set top [[ord::get_db_block] getName]
if {$top ne $level} {
  error "$database holds $top, not $level"
}

# Extract the corner once and read it back. The platform has one RC model,
# so every corner's SPEF comes from the same rules.
set spef $out/$level.$corner.spef
if {![file exists $spef]} {
  puts "handoff: extracting $corner parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef.part
  if {![file exists $spef.part]} {
    error "Extraction of $database gave no parasitics, so it is not a routed database"
  }
  file rename -force $spef.part $spef
}
read_spef $spef

# Write the mode's constraints as the routed tree resolves them
if {$task in {func scan_shift}} {
  set ::clock_tree_built 1
  read_sdc constraints/$level.$task.sdc
  write_sdc -no_timestamp $out/$level.$task.sdc
  puts "handoff: wrote $out/$level.$task.sdc"
}

# Write the abstract
if {$task eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "handoff: wrote $out/$level.lef"
}

# Write the netlist without fill, tap and decap cells, as the flow does
if {$task eq "func"} {
  set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set physical 0
      foreach pattern $physical_types {
        if {[string match $pattern [$master getType]]} {
          set physical 1
        }
      }
      set supply_only 1
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set supply_only 0
        }
      }
      if {$physical || ($supply_only && [get_lib_cells -quiet */[$master getName]] eq "")} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$level.v
  puts "handoff: wrote $out/$level.v"
}

# Write the corner's timing model
if {$task in {SS TT FF}} {
  # Drop the port drivers, loads and input transitions, because
  # write_timing_model would count them into every arc
  set source_sdc [open $out/$level.func.sdc r]
  set model_sdc [open $out/work/$level.$corner.model.sdc w]
  while {[gets $source_sdc line] >= 0} {
    if {![regexp {^\s*(set_driving_cell|set_load|set_input_transition)\M} $line]} {
      puts $model_sdc $line
    }
  }
  close $source_sdc
  close $model_sdc
  read_sdc $out/work/$level.$corner.model.sdc

  # Record the clock arrival at the registers, macros aside
  source /opt/signoff/sdc.tcl
  set clock_file [open $out/work/$level.$corner.clock.txt w]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {scene time} $corners {
        lappend times [expr {$time * 1e12}]
      }
    }
    set line [format "%s %s registers %d min %.1f mean %.1f max %.1f ps" $corner $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
    puts $clock_file $line
    puts "handoff: clock $line"
  }
  close $clock_file

  # Zero the source latency, which write_timing_model would fold into every arc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/$level.$corner.lib
  puts "handoff: wrote $out/$level.$corner.lib"
}
