# Spine scan chains

source [file dirname [info script]]/../common/scan.tcl
set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 971 "No clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect the spine's scan flip-flops by clock
set by_clock [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 972 "[$inst getName] is clocked by $clock"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $clock [list $inst $x $y]
}
utl::info FLW 973 "Spine scan flip-flops: [llength [dict get $by_clock clk]] on clk, [llength [dict get $by_clock pclk]] on pclk"

# Keep a synchronizer's first stage off the end of a chain, since capture
# there would meet an asynchronous input
proc end_clear {chain} {
  while {[string match {*_sync/stage1*} [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  return $chain
}

# Split the core clock's flip-flops at the spine's centre line, chain 16 west
# and chain 17 east. Each runs north through its outer half and back south
# through its inner half, so both ends lie near the scan ports at the south.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west {}
set east {}
foreach flop [dict get $by_clock clk] {
  if {[lindex $flop 1] < $middle} {
    lappend west $flop
  } else {
    lappend east $flop
  }
}
set west [lsort -integer -index 1 $west]
set half [expr {[llength $west] / 2}]
set chain16 [end_clear [concat \
  [serpentine [lrange $west 0 [expr {$half - 1}]] north] \
  [serpentine [lrange $west $half end] south]]]
set east [lsort -integer -decreasing -index 1 $east]
set half [expr {[llength $east] / 2}]
set chain17 [end_clear [concat \
  [serpentine [lrange $east 0 [expr {$half - 1}]] north] \
  [serpentine [lrange $east $half end] south]]]

# The APB slave's flip-flops make chain 18 on pclk
set chain18 [end_clear [serpentine [dict get $by_clock pclk] north]]

# Stitch the spine's chains and list every chain of the top. Chains 0 to 15
# are the slices' own, two a slice.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  puts $chain_file "chain $chain clk scan_in\[$chain\] scan_out\[$chain\]"
  puts $chain_file "block u_slice_[expr {$chain / 2}] [expr {$chain % 2}]"
}
stitch $block 16 $chain16 clk $chain_file
stitch $block 17 $chain17 clk $chain_file
stitch $block 18 $chain18 pclk $chain_file
close $chain_file
global_connect
