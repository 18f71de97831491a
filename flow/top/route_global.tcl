source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_top_stage cts
allow_slvt

# LAYERS
# Signals use M2 to M7 and the tree M4 to M6, and the spine nets and the
# clock trunk get their own layers again. A quarter of M2 and M3 is kept back for the detailed router's pin access,
# as the platform does, and a fifth above. With a tenth above, the global
# route was clean but the detailed router's first pass left 2.3 million
# shorts, most of them on M6 beside the rows of the spine's cells.
set_routing_layers -signal M2-M7 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.20
route_spine_nets {*}[spine_net_lists]
route_clock_trunk [get_nets clock_*_net]

# GLOBAL ROUTE
# Overflow stops the stage, so that detailed routing starts only from a
# clean global route.
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# CLOCK BALANCE ON GLOBAL ROUTES
# The global routes put the columns' clocks up to 70 ps apart where the
# placement estimates had them within 8 ps, so the taps and the partitions'
# clock pins are balanced again, and the new buffers routed.
balance_taps route_global
balance_partition_pins route_global
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing

# The routed tree moves the mean clock arrival, which the port budgets
# count from, so the constraints are read again.
read_constraints
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $build/route_global_before.rpt

# REPAIR ON GLOBAL ROUTES
# No repair_design here: on the global routes' estimates it cut the spine's
# repeater chains with some 54,000 more buffers. On one placement setup
# repair then ended at -268 ps, and at -89 ps without it. Slew and load
# limits are repaired on the extracted wires after detailed routing.
keep_port_buffers
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing

# CHECKS
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build/route_global_check.rpt

# REPORTS
report_design_area
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $build/route_global_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/route_global_paths.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > $build/route_global_worst.rpt

save_stage route_global
