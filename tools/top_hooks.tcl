# Layout steps of the top that need laypnr's own commands or options.

# TAP TREES
# -clk_nets builds trees below the given nets alone and leaves the trunk
# above them as placed. -no_timing and -max_skew keep the tree builder from
# spending skew on the data paths, which would move the port budgets.
proc build_tap_trees {nets buffers} {
  clock_tree_synthesis -clk_nets $nets -buf_list $buffers -max_skew 20 -no_timing
}

# CLOCK TRUNK
# The trunk's nets keep to M6 along the spine and M7 across it, the layers
# with the least resistance below the supply straps.
proc route_clock_trunk {nets} {
  set_net_routing -layers M6-M7 $nets
}

# SPINE LAYERS
# The router's own net rules keep the spine's lanes and buses on their
# layers. They are stored in the database and carry to later stages, and
# every routing stage sets them again for the nets that repair has added
# or renamed. global_route takes them as a cost, not a bound: on the
# crowded stretches of the spine it left 47% of the lanes' wire and 23% of
# the buses' off their layers, some of it on M2 (report_net_routing
# -violators).
proc route_spine_nets {lane_nets bus_nets} {
  set_net_routing -layers M5-M6 $lane_nets
  set_net_routing -layers M3-M4 $bus_nets
  puts "spine layers: [llength $lane_nets] lane and request nets on M5-M6, [llength $bus_nets] bus nets on M3-M4"
}
