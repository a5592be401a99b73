# Scan chain stitching

source [file dirname [info script]]/../common/scan.tcl
set block [ord::get_db_block]

# Collect the scan flip-flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 933 "No scan flip-flops to stitch"
}

# Split south and north halves, chain 0 and chain 1. Each chain runs east
# through its outer quarter and back west through its inner quarter, so that
# both ends lie near the scan pins on the west edge.
set by_height [lsort -integer -index 2 $flops]
set half [expr {[llength $by_height] / 2}]
set south [lrange $by_height 0 [expr {$half - 1}]]
set north [lrange $by_height $half end]
set quarter [expr {[llength $south] / 2}]
set chain0 [concat \
  [serpentine [lrange $south 0 [expr {$quarter - 1}]] east] \
  [serpentine [lrange $south $quarter end] west]]
set quarter [expr {[llength $north] / 2}]
set chain1 [concat \
  [serpentine [lrange $north $quarter end] east] \
  [serpentine [lrange $north 0 [expr {$quarter - 1}]] west]]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
stitch $block 0 $chain0 clk $chain_file
stitch $block 1 $chain1 clk $chain_file
close $chain_file

# Tie the buffers that timing-driven placement added to the supplies
global_connect
