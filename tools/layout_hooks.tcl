# Layout steps that need laypnr's own commands or options. The flow
# scripts call these procs, so that another router needs only a file of
# its own in their place (LAYOUT_HOOKS in tools.mk).

# PORT BUFFERS
# Setup repair removes a buffer that it finds useless, a port's own too,
# which leaves a port without the buffer that the sign-off asks for.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# CLOCK TREE
# Without -max_skew the tree builder spends skew on the data paths, which
# moves the port budgets with it. -no_timing balances the registers alone.
proc build_clock_tree {root buffers} {
  clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew 20 -no_timing
}

# Evens out the tree once the SRAM buffers load it. -keep_tree then lets
# setup repair move registers between leaves within 40 ps of skew in all;
# without it repair leaves a tree that was changed after the builder alone
# (RSZ-9942).
proc even_clock_tree {} {
  repair_clock_tree -max_skew 20 -no_timing
  clock_tree_synthesis -keep_tree -max_skew 40
}

# EXTRACTION
# -for_timing hands the parasitics to the timer; without it they only go
# to write_spef.
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# ROUTED REPAIR
# Each round extracts, repairs, routes the changes and is kept only if it
# gained.
proc repair_routed {rules setup_margin hold_margin route_options} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -route_args $route_options
}

# ROUTING CHECKS
proc wiring_faults {} {
  return [check_wiring]
}

proc routing_markers {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
