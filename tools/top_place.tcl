set_net_routing -layers M5-M6 $spine_lane_nets
set_net_routing -layers M3-M4 $spine_bus_nets
set_opt_config -close_reachable 1
