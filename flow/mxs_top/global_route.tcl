# Top global route settings

# Take the tree builder's wide-spacing rule off its root nets
source [file dirname [info script]]/../mxs_slice/eco_procs.tcl
clear_clock_ndr [ord::get_db_block]

# Take only a twentieth off M6 and M7, which carry no pin access in the
# spine and run over the slices. With the platform's quarter, the crossbar
# overflowed by 26,145; with a twentieth, by 12,266 (runs/first_full_pass.rst).
set_global_routing_layer_adjustment M6-M7 0.05
