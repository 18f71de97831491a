source [file dirname [info script]]/setup.tcl

load_stage place_global
set_routing_layers -signal M2-M6 -clock M2-M6

# PORT BUFFERS AND DESIGN RULES
# The scan enable reaches every flip-flop, so repair builds its buffer
# tree here along with the other high-fanout nets.
keep_port_buffers
buffer_ports
estimate_parasitics -placement
repair_design

# SETUP REPAIR ON THE PLACEMENT
repair_timing -setup
detailed_placement
improve_placement
estimate_parasitics -placement

# PLACEMENT AND SUPPLY CHECKS
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build/place_check.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/place_grid_$net.rpt
}

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $build/place_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/place_worst.rpt

save_stage place
