# Top settings with power layers opened to signals

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
