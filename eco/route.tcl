source [file dirname [info script]]/../flow/top/setup.tcl

# ROUTING OF THE B REVISION'S CHANGE
# The nets that the edit stage left with global routes only are routed in
# detail, and hold is repaired on extracted wires with the base revision
# ECO's 10 ps more hold uncertainty and its smaller margin on the cell bus
# inputs (flow/top/eco.tcl), in this session only.
set ::clock_tree_built 1
load_top_stage edit
set_routing_layers -signal M2-M7 -clock M4-M6
set rules $platform/rcx_patterns.rules
set route_options [list -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_options -verbose 1

# HOLD
extract_for_timing $rules
read_constraints
report_worst_slack -max
report_worst_slack -min
set hold_uncertainty [expr {8.0 + 10.0}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {core_clk ring_clk}]
# The cell bus inputs keep 2 ps beyond the constraints' uncertainty, as in
# the base revision's ECO, so that their flat setup stays met.
set cell_bus_in [get_ports {ingress*_valid ingress*_first ingress*_dest* ingress*_data* egress*_credit}]
set_input_delay {*}[at_mean_arrival core_clk] -min 8.0 $cell_bus_in
source $::env(TOP_ROUTE_REPAIR)
repair_routed_top $rules $setup_margin $hold_margin $route_options

# CHECKS
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build/eco_check.rpt
set opens [wiring_faults]
set markers [routing_markers $build/eco_drc.rpt]
puts "route: $opens wiring faults, $markers routing rule markers"
if {$opens || $markers} {
  error "route: the changed nets did not route clean"
}
save_stage eco

# REPORTS
extract_for_timing $rules
read_constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_limits.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set outputs [get_ports {egress7_valid egress7_first egress7_data[*]}]
set credit [get_ports egress7_credit]
set slice_pins [get_pins {u_slice7/egress_*}]
report_checks -path_delay max -through $slice_pins -format full_clock_expanded > $build/eco_port7_paths.rpt
report_checks -path_delay min -through $slice_pins -format full_clock_expanded >> $build/eco_port7_paths.rpt
report_checks -path_delay max -to $outputs -format full_clock_expanded >> $build/eco_port7_paths.rpt
report_checks -path_delay min -to $outputs -format full_clock_expanded >> $build/eco_port7_paths.rpt
report_checks -path_delay max -from $credit -format full_clock_expanded >> $build/eco_port7_paths.rpt
report_checks -path_delay min -from $credit -format full_clock_expanded >> $build/eco_port7_paths.rpt
