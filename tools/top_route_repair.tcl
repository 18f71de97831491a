# REPAIR ON THE ROUTED TOP
# Three rounds for timing alone. With the limit rounds as well, the first
# routed top spent 28 rounds of 2 to 4 minutes on slew and load limits,
# from 4,139 pins at or over a limit to 1,576, with timing unchanged, and
# had not ended.
proc repair_routed_top {rules setup_margin hold_margin route_options} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -route_args $route_options -rounds 3 -skip_design
}
