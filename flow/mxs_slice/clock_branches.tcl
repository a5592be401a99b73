# Clock branches

source [file dirname [info script]]/../common/clock.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Estimate clock wires on M4 and M5, the layers that carry them. The
# platform's clock figure of 51 ohm/um is for the thin lower layers.
set_wire_rc -clock -layers {M4 M5}

# Take the memory clock pins off the clock net. The tree top gives the
# memories their own tap, so the tree builder sees gates and registers only.
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend ::memory_clocks $inst
  }
}

# Sort the clock net's loads into gates and ungated registers
set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gates $inst
  } else {
    lappend free [list $iterm {*}[$inst getLocation]]
  }
}
utl::info FLW 940 "Clock net: [llength $gates] gates, [llength $free] ungated registers, [llength $::memory_clocks] memories"

# Drive the ungated registers in groups of about 16, each from a leaf buffer
set free_groups [group_by_place $free 16]
drive_groups clk $free_groups clock_free
utl::info FLW 941 "Ungated registers: [llength $free_groups] groups"

# A gate whose registers lie in both bank channels gets the same leaf groups
# behind a root buffer beside it, because the tree builder's own tree takes a
# straight wire over the banks there. The other gates get the builder's trees.
set gate_nets {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend registers [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set xs [lmap entry $registers { lindex $entry 1 }]
  set ys [lmap entry $registers { lindex $entry 2 }]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > 80.0} {
    lassign [$gate getLocation] x y
    set root [sta::sta_to_db_inst [insert_buffer -net [$gated_net getName] -buffer_cell BUFx24_ASAP7_75t_L \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_gate_root -net_name clock_gate_root_net]]
    set groups [group_by_place $registers 16]
    drive_groups [[[$root findITerm Y] getNet] getName] $groups clock_gate_leaf
    utl::info FLW 942 [format "Gate %s: registers %.0f um apart, %d leaf groups" \
      [$gate getName] $span [llength $groups]]
  } else {
    lappend gate_nets [$gated_net getName]
  }
}

# Build trees under the other gates only. The top, from the clock pin to the
# gates and leaf groups, is built after them to balance their delays.
set ::env(CTS_ARGS) [list -clk_nets [join $gate_nets " "] -sink_clustering_enable \
  -dont_use_dummy_load]
