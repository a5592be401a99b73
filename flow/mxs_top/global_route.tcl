# Top global route settings

# Take the tree builder's wide-spacing rule off its root nets. With the
# rule, the global router met the spine's congestion by dropping it from one
# net at a time and starting its rounds again, three times in 40 minutes.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 996 "Cleared the non-default rule of $cleared clock nets"

# Take only a twentieth off M6 and M7, which carry no pin access in the
# spine and run over the slices. With the platform's quarter, the crossbar
# overflowed by 26,145; with a twentieth, by 12,266 (runs/first_full_pass.rst).
set_global_routing_layer_adjustment M6-M7 0.05

# Give the slices' H-tree twice the width on the clock layers. Its nets run
# 450 um from the root gate to each slice pin, and on run 2's global routes
# the wider rule took the slice pins from 333.9 to 304.0 ps, which shortens
# the flat insertion delay by as much.
set tech [ord::get_db_tech]
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer_name {M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
  $layer_rule setWidth [expr {2 * [$layer getWidth]}]
  $layer_rule setSpacing [$layer getSpacing]
}

# Walk back from each slice clock pin through the trunk's buffers to the
# root gate
set trunk_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL" && ![dict exists $trunk_nets [$net getName]]} {
    dict set trunk_nets [$net getName] $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] findMTerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
}
dict for {name net} $trunk_nets {
  $net setNonDefaultRule $trunk_rule
}
utl::info FLW 998 "Double-width rule on [dict size $trunk_nets] trunk nets: [lsort [dict keys $trunk_nets]]"
