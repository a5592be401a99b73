# Port slice settings with signals routed up to M7, which the placement check must refuse

include flow/mxs_slice/config.mk
export MAX_ROUTING_LAYER = M7
