source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage cts
allow_slvt

# LAYERS
# Signals use M2 to M6 and the tree M4 to M6. A quarter of each layer is
# kept back for the detailed router, as the platform does.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
# Overflow stops the stage, so that detailed routing starts only from a
# clean global route.
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# The routed tree moves the mean clock arrival, which the port budgets
# count from, so the constraints are read again.
read_constraints
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
repair_design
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

save_stage route_global
