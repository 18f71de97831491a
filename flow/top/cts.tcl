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
# Each tap's tree is balanced against its own two partitions, but the
# columns hold from about a hundred to over three thousand of the top's
# registers, so the trees below the taps differ in depth. A quicker tap
# gets buffers ahead of its tap buffer, one at a time, while that narrows
# the spread of the columns' mean clock arrivals at the slow corner, down
# to 8 ps.
proc tap_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found [get_pins [[$iterm getInst] getName]/CLK]
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [concat $found [tap_registers [$output getNet]]]
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [$pin arrival rise max]}]
  }
  return [expr {1e12 * $sum / max(1, [llength $pins])}]
}

set tap_pins {}
foreach column {0 1 2 3} {
  lappend tap_pins [tap_registers [lindex $tap_nets $column]]
}
set delay_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
set padding 0
set step 0.0
while {$padding < 40} {
  set means [lmap pins $tap_pins {mean_arrival $pins}]
  set latest [tcl::mathfunc::max {*}$means]
  set quickest [lsearch -exact $means [tcl::mathfunc::min {*}$means]]
  puts "cts: tap means [lmap mean $means {format %.1f $mean}] ps"
  if {$padding > 0 && $step == 0.0} {
    set step [expr {[lindex $means $last] - $before}]
  }
  set deficit [expr {$latest - [lindex $means $quickest]}]
  if {$deficit < 8.0} {
    break
  }
  # One more buffer must narrow the spread, or the taps leapfrog.
  if {$step > 0.0} {
    set trial [lreplace $means $quickest $quickest [expr {[lindex $means $quickest] + $step}]]
    if {[tcl::mathfunc::max {*}$trial] - [tcl::mathfunc::min {*}$trial] >= $deficit} {
      break
    }
  }
  set tap [$block findInst clock_tap_$quickest]
  set input [$tap findITerm A]
  set source [$input getNet]
  set pad [odb::dbInst_create $block $delay_buffer clock_tap_${quickest}_pad_$padding]
  $pad setLocation {*}[$tap getLocation]
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $source
  $input disconnect
  set net [odb::dbNet_create $block clock_tap_${quickest}_pad_${padding}_net]
  $net setSigType CLOCK
  [$pad findITerm Y] connect $net
  $input connect $net
  set last $quickest
  set before [lindex $means $quickest]
  incr padding
  estimate_parasitics -placement
}
puts "cts: $padding buffers even out the taps"

# PARTITION CLOCK PINS
# Below each tap the tree to the top's registers, which stand over the
# whole spine, is about 100 ps slower than the partitions' own insertion
# delay, and the partitions' pins hang near the tap. Each partition's
# clock pin therefore gets buffers of its own, one at a time, until its
# registers are clocked within half a buffer's delay of the mean of its
# column's top registers at the slow corner. The insertion delay is the
# one of the partition's slow timing view.
set view [open $slice_views/sbuf_slice_slow.lib]
regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} [read $view] -> insertion
close $view
puts "cts: partition insertion delay [format %.1f $insertion] ps"
set partition_buffers 0
dict for {port inst} $slices {
  set column [expr {$port % 4}]
  set pin [$inst findITerm core_clk]
  set target [mean_arrival [lindex $tap_pins $column]]
  set step 0.0
  set chain 0
  while {$chain < 12} {
    set arrival [expr {[mean_arrival [list [get_pins [$inst getName]/core_clk]]] + $insertion}]
    if {$chain == 1} {
      set step [expr {$arrival - $before}]
    }
    set deficit [expr {$target - $arrival}]
    if {$deficit < max(4.0, 0.5 * $step)} {
      break
    }
    set source [$pin getNet]
    set buffer [odb::dbInst_create $block $delay_buffer clock_${port}_delay_$chain]
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x [expr {$port < 4 ? $y - [um 3.0] : $y + [um 2.0]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    $pin disconnect
    set net [odb::dbNet_create $block clock_${port}_delay_${chain}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set before $arrival
    incr chain
    incr partition_buffers
    estimate_parasitics -placement
  }
  puts "cts: u_slice$port [format %.1f $arrival] ps against [format %.1f $target] ps, $chain buffers"
}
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
