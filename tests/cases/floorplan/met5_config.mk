export MAX_ROUTING_LAYER = met5
