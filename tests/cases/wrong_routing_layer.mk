# Flow settings that let signals route on M9, which the floorplan check must refuse
export MAX_ROUTING_LAYER = M9
