# Global route settings

# Give M3 to M5 their full track count. The platform takes a quarter off every
# layer for pin access, but the bank channels and the read strip hold few
# cells, and the channel mouths need every vertical track there, since the
# banks block M1 to M4 on either side. M2 keeps its reduction for the rows.
set_global_routing_layer_adjustment M3-M5 0.0
