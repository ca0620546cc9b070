# Top settings that break the floorplan targets

export TOP_UTILIZATION = 60
export TOP_ASPECT = 1.0
export MIN_ROUTING_LAYER = M3
export MAX_ROUTING_LAYER = M9
export SCAN_CHAINS = 4
