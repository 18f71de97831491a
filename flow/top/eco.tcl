source [file dirname [info script]]/setup.tcl

# ECO ON THE ROUTED TOP
# The routed top kept 35 pins past their library's slew limit: synthesis
# leaves one tie-low and one tie-high cell for the whole top, and these
# two carry the partitions' port numbers (spine_port) to all eight
# partitions across the die. Each load gets its own tie cell beside it.
# Any other input whose slew is over 80% of its limit gets a buffer midway
# from its driver: the sign-off's extraction reads slews above this
# tool's, by a few percent on one lane-merge pin of c887113 (321.6 ps
# against 316.4 ps) and by 23% on a 172 um lane-merge net of f6e0a63
# driven by an INVx3 (352 ps against 285 ps). repair_design is not used here: on the routed top it buffered
# 4,533 nets for crosstalk, which no limit asks for. The cells that are
# new or that legalization moves are routed again, with their nets, and
# every other wire stays as it was. Hold is then repaired with more in
# hand (HOLD below).
set ::clock_tree_built 1
load_top_stage route
set_routing_layers -signal M2-M7 -clock M4-M6
set rules $platform/rcx_patterns.rules
set route_options [list -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]

proc limit_report {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  return [llength [limit_pins $file]]
}

# The pins of a limit report, each once.
proc limit_pins {file} {
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  close $handle
  return [dict keys $pins]
}

# A buffer before a load pin, midway between it and its driver. Tie nets
# are left to repair_tie_fanout, and a driver's own pin is reported.
proc buffer_far_load {name index} {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    return 0
  }
  if {[get_property $pin direction] ne "input"} {
    puts "eco: $name is a driver's pin and is left as it is"
    return 0
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x0 y0
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin -location $location \
    -buffer_name eco_limit_buf$index -net_name eco_limit_net$index
  puts "eco: buffer before $name at $location um"
  return 1
}

# The library limit of the cells' slew is 320 ps; the ECO aims at 80%.
set eco_max_slew [expr {0.8 * 320.0}]
extract_for_timing $rules
read_constraints
set before [limit_report $build/eco_limits_before.rpt]
puts "eco: $before pins past a slew, load or fanout limit before the ECO"
set_max_transition $eco_max_slew [current_design]
set near [limit_report $build/eco_limits_near.rpt]
puts "eco: $near pins past a limit or over $eco_max_slew ps of slew before the ECO"
report_worst_slack -max
report_worst_slack -min

# Cell locations and masters before the change, to find what the repair
# and legalization change.
proc cell_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set block [ord::get_db_block]
set origin {}
foreach inst [$block getInsts] {
  dict set origin [$inst getName] [cell_state $inst]
}

global_route -start_incremental
foreach port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 1 $port
}
set index 0
foreach name [limit_pins $build/eco_limits_near.rpt] {
  incr index [buffer_far_load $name $index]
}
detailed_placement

# Every net of a moved or new cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $origin $name] && [dict get $origin $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route {*}$route_options -verbose 1

# HOLD
# The sign-off's timing at FF found hold misses where this tool's
# extraction had repaired to its 8 ps margin: on the top of 1942ebf five
# ingress-to-partition paths at -0.9 to -1.4 ps (+11.3 ps and more here),
# and on the top of c887113, after 10 ps more at the partitions' clock
# pins, a scan path between two top registers on different taps at
# -0.1 ps (+8.1 ps here). Its extraction puts about 8% more capacitance on
# the clock trunks, so its FF clock latencies run longer and the taps
# disagree by up to 13 ps between the two. Hold is therefore repaired here
# with 10 ps more hold uncertainty on both clocks, in this session only;
# the constraints written with the final database are the committed ones.
set hold_extra 10.0
extract_for_timing $rules
read_constraints
# 8 ps is the constraints' hold uncertainty.
set hold_uncertainty [expr {8.0 + $hold_extra}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {core_clk ring_clk}]
puts "eco: hold uncertainty $hold_uncertainty ps"
# On the cell bus inputs into the partitions the sign-off read the hold
# of the top of b00507a 1.7 ps above this session's aim (+11.7 ps at FF on
# ingress2_valid), while the flat timing of both levels read their setup
# at SS 12.6 ps short after this session's buffers (ingress7_data[39] into
# u_slice7). Their hold is repaired with 2 ps beyond the constraints'
# uncertainty: their minimum input delay is raised by the rest here.
set port_hold_extra 2.0
set cell_bus_in [get_ports {ingress*_valid ingress*_first ingress*_dest* ingress*_data* egress*_credit}]
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {$hold_extra - $port_hold_extra}] $cell_bus_in
puts "eco: cell bus inputs repaired for hold with $port_hold_extra ps beyond the uncertainty"
report_worst_slack -min
source $::env(TOP_ROUTE_REPAIR)
repair_routed_top $rules $setup_margin $hold_margin $route_options

# CHECKS
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build/eco_check.rpt
set opens [wiring_faults]
set markers [routing_markers $build/eco_drc.rpt]
puts "eco: $opens wiring faults, $markers routing rule markers"
if {$opens || $markers} {
  error "eco: the changed nets did not route clean"
}
save_stage eco

# REPORTS
extract_for_timing $rules
read_constraints
set after [limit_report $build/eco_limits_after.rpt]
puts "eco: $after pins past a slew, load or fanout limit after the ECO, against $before before"
set_max_transition $eco_max_slew [current_design]
set near_after [limit_report $build/eco_limits_near_after.rpt]
puts "eco: $near_after pins past a limit or over $eco_max_slew ps of slew after the ECO, against $near before"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
