source [file dirname [info script]]/setup.tcl

load_stage place
set_routing_layers -signal M2-M6 -clock M2-M6
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK WIRES
# The tree is routed on M4 to M6, so it is estimated with M5's resistance
# rather than the platform's average, which is nearly three times higher.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs leave the clock net before the tree is built, so that the tree
# balances the registers alone. Their inputs need 50 ps of hold, which a
# late SRAM clock turns into thousands of buffers.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend sram_pins [[$iterm getInst] getName] $iterm
  }
}
dict for {name pins} $sram_pins {
  foreach iterm $pins {
    $iterm disconnect
  }
}
puts "cts: [dict size $sram_pins] SRAMs taken off the clock net"

# CLOCK TREE
# SLVT buffers and a tree balanced without regard to the data paths keep
# the insertion delay low, and with it the 5% derate, which a spine port
# path pays on both its clocks. The SLVT share stays small: from here on
# the repairs may use SLVT cells too.
allow_slvt
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
build_clock_tree BUFx24_ASAP7_75t_SL $clock_buffers
report_cts -out_file $build/cts_tree.rpt

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pins, fed from the
# tree net above the leaves nearest to it. Its clock then comes with the
# registers' or a little earlier, which helps the hold of its inputs and
# the setup of its read paths.
proc tree_nets {net parent depth} {
  set found [list $net [list $parent $depth 0]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set found $net [list $parent $depth 1]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [dict merge $found [tree_nets [$output getNet] $net [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return [list 0 0]
}

set tree [tree_nets $clock_net NULL 0]
set leaf_nets [dict keys [dict filter $tree script {net entry} {expr {[lindex $entry 2]}}]]
set sram_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name pins} $sram_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach net $leaf_nets {
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set nearest [lindex [dict get $tree $nearest] 0]

  set macro [$block findInst $name]
  set outward [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set buffer [odb::dbInst_create $block $sram_buffer sram_clkbuf_$index]
  $buffer setLocation [expr {$pin_x + $outward * $dbu - ($outward < 0 ? [$sram_buffer getWidth] : 0)}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $nearest
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  incr index
}
global_connect
detailed_placement

# The SRAM buffers load the nets above the leaves, so the tree is evened
# out again with them in place. Setup repair may then move registers
# between leaves, within 40 ps of skew in all, which keeps every port
# register within 30 ps of the mean.
estimate_parasitics -placement
even_clock_tree

# PORT BUDGETS AFTER THE TREE
# The budgets now count from the registers' mean clock arrival, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Both corners are loaded, so setup is kept at the slow one while hold is
# repaired at both.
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
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/cts_paths.rpt

save_stage cts
