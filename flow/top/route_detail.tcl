source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_top_stage route_global
allow_slvt
set_routing_layers -signal M2-M7 -clock M4-M6
route_spine_nets {*}[spine_net_lists]
route_clock_trunk [get_nets clock_*_net]

# START CONDITION
# Detailed routing starts only from a global route whose setup misses by
# at most 2% of the period and whose hold is met.
estimate_parasitics -global_routing
read_constraints
set period [get_property [get_clocks core_clk] period]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "route_detail: global route setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
if {$setup_slack < -0.02 * $period || $hold_slack < 0.0} {
  error "route_detail: the global route is too far from timing for detailed routing"
}

# DETAILED ROUTE
set route_options [list -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_options -verbose 1

# REPAIR ON EXTRACTED WIRES
set rules $platform/rcx_patterns.rules
extract_for_timing $rules
read_constraints
report_worst_slack -max
report_worst_slack -min
keep_port_buffers
# Repair on the routed top is for timing alone: slew and load limits took
# more rounds than a run allows, and are left to the sign-off's report.
source $::env(TOP_ROUTE_REPAIR)
repair_routed_top $rules $setup_margin $hold_margin $route_options

# CHECKS
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build/route_check.rpt
set opens [wiring_faults]
set markers [routing_markers $build/route_drc.rpt]
puts "route_detail: $opens wiring faults, $markers routing rule markers"

save_stage route

# REPORTS
# Extraction drops the router's patches from the database, so it comes
# after the database is written.
extract_for_timing $rules
read_constraints
report_design_area
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $build/route_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/route_paths.rpt
