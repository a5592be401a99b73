# Slice abstract and timing view

# Run once for each corner, because with several corners loaded the fast
# view takes the slow clock-to-output and hides hold misses at the top
set corner $::env(TOP_ABSTRACT_CORNER)
set database $::env(TOP_SLICE_DB)
set views $::env(TOP_SLICE_VIEWS)
file mkdir $views

# Read the kit and SRAM Liberty of this corner
set kit_code [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_{RVT,LVT,SLVT}_${kit_code}_nldm_*.lib*]] {
  if { [string match *FAKE* $library] } {
    continue
  }
  read_liberty $library
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x21.lib
read_db $database

# Take the constraints of the same stage without the port drivers and loads.
# write_timing_model counts a driving cell into every arc, and a port load
# into every output arc on top of the table's own load.
set stem [file rootname $database]
set stage_sdc $stem.sdc
if { ![file exists $stage_sdc] } {
  set stage_sdc [lindex [lsort [glob -nocomplain [file dirname $database]/[string range [file tail $stem] 0 0]_*.sdc]] end]
}
if { $stage_sdc == "" || ![file exists $stage_sdc] } {
  error "No SDC beside $database"
}
puts "Constraints from $stage_sdc"
set source_sdc [open $stage_sdc r]
set filtered_sdc $views/mxs_slice_$corner.sdc
set target_sdc [open $filtered_sdc w]
while { [gets $source_sdc line] >= 0 } {
  if { ![regexp {^\s*(set_driving_cell|set_load|set_input_transition)\M} $line] } {
    puts $target_sdc $line
  }
}
close $source_sdc
close $target_sdc
read_sdc $filtered_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the routed parasitics of a finished slice, else estimate from placement
set stage [string index [file tail $stem] 0]
if { $stage >= 6 } {
  set spef_files [glob -nocomplain ${stem}_$corner.spef $stem.spef]
  if { [llength $spef_files] == 0 } {
    error "No parasitics beside $database"
  }
  read_spef [lindex $spef_files 0]
} elseif { $stage >= 3 } {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# Record the mean clock latency of the slice's registers, memories aside,
# which the top's tree adds to its own arrival at the clock pin
report_worst_slack -max
set latency_sum 0.0
set registers 0
foreach pin [get_pins */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && [get_property $pin is_register_clock]} {
    set latency_sum [expr {$latency_sum + $arrival}]
    incr registers
  }
}
if { $registers == 0 } {
  error "No register clock pins in $database"
}
set latency_file [open $views/mxs_slice_${corner}_clock.txt w]
puts $latency_file [format "mean_register_latency_ps %.1f %d" [expr {$latency_sum / $registers}] $registers]
close $latency_file
puts [format "Mean register clock latency %.1f ps over %d registers" [expr {$latency_sum / $registers}] $registers]

# Zero the source latency, which write_timing_model would fold into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mxs_slice_$corner -cell_name mxs_slice $views/mxs_slice_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/mxs_slice.lef
}
puts "Slice views for the $corner corner written from stage $stage"
