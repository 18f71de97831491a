source [file dirname [info script]]/setup.tcl
load_top_stage place
allow_slvt
set_routing_layers -signal M2-M7 -clock M4-M6
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M6

# SPINE GEOMETRY
set die [$block getDieArea]
set spine_y0 0.0
set spine_y1 [expr {[$die yMax] / double($dbu)}]
set slices [partitions]
dict for {port inst} $slices {
  set box [$inst getBBox]
  if {$port < 4} {
    set spine_y1 [expr {min($spine_y1, [$box yMin] / double($dbu))}]
  } else {
    set spine_y0 [expr {max($spine_y0, [$box yMax] / double($dbu))}]
  }
}
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]

# Each column's tap stands under the clock pin of its north partition,
# which lies straight above the south one's.
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
  set pin [[dict get $slices $column] findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  lappend tap_x [expr {$x / double($dbu)}]
}

# CLOCK TRUNK
# core_clk runs from the west port along the spine to the midpoint of the
# four taps, and from there as an H: two branch points between the column
# pairs, each feeding two taps. Every tap is then reached through the same
# cells and wire lengths. The trunk keeps 27 um above the spine's middle,
# clear of the unit regions, and its repeaters stand 140 to 145 um apart.
set trunk_buffer [$db findMaster BUFx24_ASAP7_75t_SL]
set trunk_y [expr {$spine_middle + 27.0}]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_buffer $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

set port_y [[$clock_port getBBox] yMin]
set centre_x [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2}]
set net [trunk_buffer clock_root 1.0 [expr {$port_y / double($dbu)}] $clock_net]
set trunk_step [expr {$centre_x / 4}]
for {set index 1} {$index < 4} {incr index} {
  set net [trunk_buffer clock_trunk_$index [expr {$index * $trunk_step}] $trunk_y $net]
}
set centre_net [trunk_buffer clock_centre $centre_x $trunk_y $net]

set tap_nets {}
foreach side {west east} pair {{0 1} {2 3}} {
  lassign $pair first second
  set branch_x [expr {([lindex $tap_x $first] + [lindex $tap_x $second]) / 2}]
  set net [trunk_buffer clock_${side}_mid [expr {($centre_x + $branch_x) / 2}] $trunk_y $centre_net]
  set branch_net [trunk_buffer clock_${side}_branch $branch_x $trunk_y $net]
  foreach column $pair {
    lappend tap_nets [trunk_buffer clock_tap_$column [lindex $tap_x $column] $spine_middle $branch_net]
  }
}

# SINKS TO TAPS
# Partitions p and p + 4 hang on tap p, the top's registers and the spare
# flops on the tap of the nearest column.
set column_loads {0 0 1 0 2 0 3 0}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)$} [$inst getName] -> port
    set column [expr {$port % 4}]
  } else {
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set column 0
    for {set index 1} {$index < 4} {incr index} {
      if {abs($x - [lindex $tap_x $index]) < abs($x - [lindex $tap_x $column])} {
        set column $index
      }
    }
  }
  $iterm connect [lindex $tap_nets $column]
  dict incr column_loads $column
}
dict for {column loads} $column_loads {
  puts "cts: tap $column at x [format %.2f [lindex $tap_x $column]] um drives $loads sinks"
}
global_connect
detailed_placement
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
route_clock_trunk [get_nets $trunk_nets]

# TAP TREES
# Each tap net gets its own tree, balanced against the partitions' own
# insertion delay, which their timing views give. The trunk above the taps
# stays as drawn. ring_clk gets a small tree of its own.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set ring_net [[$block findBTerm ring_clk] getNet]
build_tap_trees [concat $tap_nets [list $ring_net]] $clock_buffers
report_cts -out_file $build/cts_tree.rpt
detailed_placement
estimate_parasitics -placement

# TAP BALANCE
balance_taps cts
balance_partition_pins cts
global_connect
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
foreach role {slow fast} {
  report_clock_latency -scenes $role
  report_clock_latency -scenes $role -include_internal_latency
}
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# REPAIR
keep_port_buffers
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# CHECKS
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build/cts_check.rpt

# REPORTS
report_design_area
report_clock_skew
report_clock_skew -include_internal_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/cts_paths.rpt

save_stage cts
