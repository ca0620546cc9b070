# Partition settings that break the floorplan targets

export PORT_UTILIZATION = 70
export PORT_ASPECT = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 1
