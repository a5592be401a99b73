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
