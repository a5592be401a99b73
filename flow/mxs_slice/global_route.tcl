# Global route settings

# Take a twentieth off M3 to M5. The platform takes a quarter off every layer for
# pin access, but the bank channels and the read strip hold few cells, and
# the channel mouths need nearly every vertical track, since the banks block
# M1 to M4 on either side. With nothing taken off, the global route packed
# the mouths to the last track and the detailed router stalled there
# (runs/slice_route_1.rst); with a tenth off, the clock tree stage's own
# global route overflowed. M2 keeps the platform's quarter for the rows.
set_global_routing_layer_adjustment M3-M5 0.05
