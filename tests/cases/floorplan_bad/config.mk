# Flow settings that break the floorplan targets: the check must reject them
export FLOORPLAN_UTILIZATION = 0.60
export FLOORPLAN_ASPECT = 1.0
export FLOORPLAN_DIE_SIZE = 2400.00 1750.14
export KEEPOUT_WIDTH_FRACTION = 0.25
export KEEPOUT_HEIGHT_FRACTION = 0.40
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
