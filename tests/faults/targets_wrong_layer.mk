# Deliberate test bug: a tile flow setting that routes above M5
export MAX_ROUTING_LAYER = M6
