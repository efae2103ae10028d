# Lane routed up to M6, one layer above its limit
MAX_ROUTING_LAYER = M6
