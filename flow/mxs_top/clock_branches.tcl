# Top clock branches

source [file dirname [info script]]/../common/clock.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5 to M7, the layers that carry the trunk
set_wire_rc -clock -layers {M5 M6 M7}

# Find the root gate and the gated clock net
set root_gate [$block findInst u_spine/u_clock_control/u_root_gate/u_icg]
if {$root_gate eq "NULL"} {
  utl::error FLW 980 "No root clock gate"
}
set gated_net [[$root_gate findITerm GCLK] getNet]
set ::top_root_gate [$root_gate getName]
set ::top_gated_net [$gated_net getName]

# Take the slices' clock pins off the gated net. The tree top gives them an
# H-tree of their own, and the builder sees spine gates and registers only.
set ::slice_clocks {}
foreach iterm [$gated_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::slice_clocks [$iterm getInst]
    $iterm disconnect
  }
}
if {[llength $::slice_clocks] != 8} {
  utl::error FLW 981 "Found [llength $::slice_clocks] slice clock pins on [$gated_net getName], not 8"
}

# Sort the loads of each spine clock net into gates and registers
proc clock_loads {net} {
  set gates {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend gates $inst
    } else {
      lappend registers [list $iterm {*}[$inst getLocation]]
    }
  }
  return [list $gates $registers]
}

# Drive the registers on the gated net and on the ungated clock in groups of
# about 16 from leaf buffers, and let the builder make the gates' trees
set gate_nets {}
foreach net_name [list [$gated_net getName] clk] {
  lassign [clock_loads [$block findNet $net_name]] gates registers
  foreach gate $gates {
    if {$gate ne $root_gate} {
      lappend gate_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
  set groups [group_by_place $registers 16]
  drive_groups $net_name $groups clock_free
  utl::info FLW 982 "Net $net_name: [llength $gates] gates, [llength $registers] registers in [llength $groups] groups"
}

# The APB clock gets the builder's own tree, gates included
lassign [clock_loads [$block findNet pclk]] gates registers
foreach gate $gates {
  lappend gate_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend gate_nets pclk

set ::env(CTS_ARGS) [list -clk_nets [join $gate_nets " "] -sink_clustering_enable \
  -dont_use_dummy_load]
