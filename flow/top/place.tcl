source [file dirname [info script]]/setup.tcl
load_top_stage scan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
set_routing_layers -signal M2-M7

# SPINE NETS
# Read lanes and read requests run on M6 and write buses and other control
# on M4, each with its vertical layer for the drops to the partition pins.
# The lane nets include the OR merge and its registers between the
# partitions' lane outputs and lane inputs, found from both ends.
set lane_pins [get_pins -quiet {u_slice*/spine_lane[*] u_slice*/spine_lane_in[*]}]
set lane_cone [concat [get_fanin -flat -to [get_pins -quiet u_slice*/spine_lane_in[*]]] \
  [get_fanout -flat -from [get_pins -quiet u_slice*/spine_lane[*]]]]
set clock_nets [get_nets -quiet -of_objects [get_pins -quiet u_slice*/core_clk]]
set spine_lane_nets {}
foreach net [get_nets -quiet -of_objects [concat $lane_pins $lane_cone]] {
  if {[lsearch -exact $clock_nets $net] < 0} {
    lappend spine_lane_nets $net
  }
}
# The read requests cross the whole spine in one hop, with no register in
# the top, so they join the lanes on M5 and M6.
set request_pins [get_pins -quiet {u_slice*/spine_rreq_valid u_slice*/spine_rreq_bank[*] u_slice*/spine_rreq_addr[*]}]
foreach net [get_nets -quiet -of_objects [concat $request_pins [get_fanout -flat -from $request_pins]]] {
  if {[lsearch -exact $clock_nets $net] < 0 && [lsearch -exact $spine_lane_nets $net] < 0} {
    lappend spine_lane_nets $net
  }
}
set spine_bus_nets {}
foreach net [get_nets -quiet -of_objects [get_pins -quiet {u_slice*/spine_* u_slice*/node_*}]] {
  if {[lsearch -exact $spine_lane_nets $net] < 0} {
    lappend spine_bus_nets $net
  }
}
puts "place: [llength $spine_lane_nets] lane and request nets, [llength $spine_bus_nets] bus and control nets"

# The layout tool's own commands give the spine nets their layers and let
# repair close every end within reach even where one path misses far.
source $::env(TOP_PLACE_HOOK)

# REPEATERS
# The one-cycle spine hop closes only with low-Vt repeaters, so new
# buffers and inverters come from the LVT library alone.
set_dont_use {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R HB*_ASAP7_75t_R}
set_opt_config -disable_buffer_pruning 1

# UNIT REGIONS
# Left free, the placer drew the ring master 300 um east of the west end,
# towards the register block. The ring starts and ends at the west end, so
# its units get a region there. Once the ring master stood there, the
# stamper followed the register block west, so the stamper and placement
# unit, which talk to all eight partitions alike, get a region at the
# spine's centre. The register block stays free between them. The placer
# keeps other cells out of a region, so each is kept small and in the
# middle of the spine's height, and the spine's trunks pass above and below.
# The column copies of the query, pick and descriptor out registers stay
# out of the centre region, so that each can move towards its column.
proc unit_region {name x0 x1 y0 y1 pattern {except {^$}}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^($pattern)\[./\]" [$inst getName]] && ![regexp $except [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "place: no cells match $pattern for region $name"
  }
  puts "place: $members cells in region $name"
}

set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set west_x0 $die_w
set spine_y0 0.0
set spine_y1 [expr {[$die yMax] / double($dbu)}]
dict for {port inst} [partitions] {
  set box [$inst getBBox]
  set west_x0 [expr {min($west_x0, [$box xMin] / double($dbu))}]
  if {$port < 4} {
    set spine_y1 [expr {min($spine_y1, [$box yMin] / double($dbu))}]
  } else {
    set spine_y0 [expr {max($spine_y0, [$box yMax] / double($dbu))}]
  }
}
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
set slice_height [expr {[[[dict get [partitions] 0] getMaster] getHeight] / double($dbu)}]

set ring_width 60.0
set ring_height 40.0
unit_region ring_units $west_x0 [expr {$west_x0 + $ring_width}] \
  [expr {$spine_middle - $ring_height / 2}] [expr {$spine_middle + $ring_height / 2}] \
  {u_ring_master|u_ring_front}
set centre_width 120.0
set centre_height 50.0
unit_region placement_units [expr {($die_w - $centre_width) / 2}] [expr {($die_w + $centre_width) / 2}] \
  [expr {$spine_middle - $centre_height / 2}] [expr {$spine_middle + $centre_height / 2}] \
  {u_stamper|u_placer|u_inflight|u_addr_merge} {^u_stamper\.column_query|^u_placer\.column_pick|^u_addr_merge\.desc_}

# EDGE BANDS
# Left free, the placer put the spine's repeaters and registers within
# 25 um of the partitions' pins. Their wires then ran along those bands,
# where M4 and M6 were full, and climbed in steps to free tracks, while the
# middle of the spine stayed empty; at global route a hop took three times
# its best wire delay. Bands along both spine edges are closed to cells, so
# that only the drops to the pins cross them. The B revision reserve keeps
# its own blockage.
set band_depth 25.0
lassign [[odb::dbStringProperty_find $block reserve] getValue] rx0 ry0 rx1 ry1
set edge_bands [list \
  [odb::dbBlockage_create $block 0 [um $spine_y0] [um $rx0] [um [expr {$spine_y0 + $band_depth}]]] \
  [odb::dbBlockage_create $block 0 [um [expr {$spine_y1 - $band_depth}]] [um $die_w] [um $spine_y1]]]

# The bands pushed some of the spine's logic past the partitions into the
# north and south margins, so the margins are closed while the logic is
# spread and opened again for the port buffers.
set die_h [expr {[$die yMax] / double($dbu)}]
set margins [list \
  [odb::dbBlockage_create $block 0 0 [um $die_w] [um [expr {$spine_y0 - $slice_height}]]] \
  [odb::dbBlockage_create $block 0 [um [expr {$spine_y1 + $slice_height}]] [um $die_w] [um $die_h]]]

# GLOBAL PLACEMENT
# The B revision reserve is closed while the logic is spread. The spine's
# logic covers about 8% of the rows left to it, and a low target density
# spreads it over the spine's height, and its wires with it. At 0.60 the
# cells and their wires crowded two strips beside the edge bands, and the
# global route's worst setup was about 80 ps worse than at 0.15.
global_placement -timing_driven -routability_driven -density 0.15

foreach margin $margins {
  odb::dbBlockage_destroy $margin
}

# BIT ROWS
# Each bit of a read lane and of a write bus gets a y of its own across
# the spine, 0.18 um apart, and every top cell on its path (lane merge
# gates, lane and write-bus registers) moves to that y, keeping its x. Each bit's pins
# have their own M3 or M5 track in every column, so its drops run straight
# from the pins to its row, and its trunk runs along the row. Left to the
# placer, these cells crowded two strips, and the trunks with them.
# A north pin's drop runs down to its row and a south pin's up, and the
# north and south copies of a pin share one track, so the rows of north
# partitions' own buses and lanes lie in the upper half of the spine.
proc is_block {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc is_flop {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Cells from a lane input pin back to the partitions' lane outputs.
proc lane_bit_cells {iterm} {
  set cells {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set inst [driver_of $net]
    if {$inst eq "" || [is_block $inst] || [dict exists $cells $inst]} {
      continue
    }
    dict set cells $inst 1
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || ([is_flop $inst] && [[$input getMTerm] getName] ne "D")} {
        continue
      }
      lappend nets [$input getNet]
    }
  }
  return [dict keys $cells]
}

# Cells from a partition's write-bus output to the partitions' inputs.
proc bus_bit_cells {iterm} {
  set cells {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [is_block $inst] || [dict exists $cells $inst]} {
        continue
      }
      if {[is_flop $inst] && [[$load getMTerm] getName] ne "D"} {
        continue
      }
      dict set cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}

set row_margin 4.0
set bits 1024
set row_step [expr {($spine_y1 - $spine_y0 - 2 * $row_margin) / $bits}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc bit_row_y {index offset} {
  set y [expr {$::spine_y0 + $::row_margin + ($index + $offset) * $::row_step}]
  return [expr {int(round(floor($y / $::row_height) * $::row_height * $::dbu))}]
}

# The x of the partition pins that a register's bit comes from and goes to,
# through gates but not through other registers.
proc pin_span_x {flop} {
  set xs {}
  set nets [list [[$flop findITerm D] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set inst [driver_of $net]
    if {$inst eq "" || [is_flop $inst]} {
      continue
    }
    if {[is_block $inst]} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          lappend xs [lindex [$iterm getAvgXY] 1]
        }
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  set nets {}
  foreach output [$flop getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [is_flop $inst]} {
        continue
      }
      if {[is_block $inst]} {
        lappend xs [lindex [$load getAvgXY] 1]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $xs
}

# A register on a bit's path splits its two hops evenly: it stands midway
# between the farthest partition pins before and after it.
proc place_in_row {cell y} {
  set x [lindex [$cell getLocation] 0]
  if {[is_flop $cell]} {
    set xs [pin_span_x $cell]
    if {[llength $xs] > 0} {
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    }
  }
  $cell setLocation $x $y
}

# The gates and buffers of a bit then move along its row to the median x
# of the cells and pins that they connect to, a few rounds, so that no
# inverter or buffer is left where the placer had it, away from the path.
proc neighbour_x {cell} {
  set xs {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell} {
        continue
      }
      if {[is_block $inst]} {
        lappend xs [lindex [$other getAvgXY] 1]
      } else {
        lappend xs [lindex [$inst getLocation] 0]
      }
    }
  }
  return [lsort -real $xs]
}

proc median {values} {
  set count [llength $values]
  set half [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $half]
  }
  return [expr {([lindex $values [expr {$half - 1}]] + [lindex $values $half]) / 2.0}]
}

proc straighten {cells} {
  for {set round 0} {$round < 6} {incr round} {
    foreach cell $cells {
      if {[is_flop $cell]} {
        continue
      }
      set xs [neighbour_x $cell]
      if {[llength $xs] > 0} {
        $cell setLocation [expr {round([median $xs])}] [lindex [$cell getLocation] 1]
      }
    }
  }
}

set moved 0
foreach {port inst} [partitions] {
  set half_row [expr {$port < 4 ? $port + 4 : $port - 4}]
  for {set bit 0} {$bit < 128} {incr bit} {
    set index [expr {$half_row * 128 + $bit}]
    set lane_y [bit_row_y $index 0.25]
    set cells [lane_bit_cells [$inst findITerm "spine_lane_in\[$bit\]"]]
    foreach cell $cells {
      place_in_row $cell $lane_y
      incr moved
    }
    straighten $cells
    set bus_y [bit_row_y $index 0.75]
    set cells [bus_bit_cells [$inst findITerm "spine_wbus\[$bit\]"]]
    foreach cell $cells {
      place_in_row $cell $bus_y
      incr moved
    }
    straighten $cells
  }
}
puts "place: $moved lane and write-bus cells moved to their bit rows"

# The edge bands have spread the other logic, and the bit rows cross them,
# so they turn soft for the legalizer.
foreach band $edge_bands {
  $band setSoft
}

# SCAN CHAINS BY LOCATION
# The top's own chains are the scan ports that reach no partition: all but
# the last on core_clk, the last on ring_clk, so that no chain mixes clocks.
# Flops are ordered along a serpentine of 10 um columns, west to east, and
# each clock's flops are cut into chains of equal length.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

set top_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend top_chains $chain
  }
}
set top_chains [lsort -integer $top_chains]
if {[llength $top_chains] < 2} {
  error "place: expected free scan ports for the top's chains, found $top_chains"
}
set chains_of(core_clk) [lrange $top_chains 0 end-1]
set chains_of(ring_clk) [lrange $top_chains end end]

set column_width [expr {10 * $dbu}]
foreach clock {core_clk ring_clk} {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "place: scan flop [$inst getName] is clocked by '$clock'"
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $column_width}]
  set along [expr {$column % 2 ? -$y : $y}]
  lappend flops($clock) [list $column $along [$inst getName]]
}

set chain_file [open $build/scan_chains.txt w]
foreach clock {core_clk ring_clk} {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]]
  set count [llength $chains_of($clock)]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains_of($clock) $index]
    set members [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    # A chain must not end on a synchronizer's first stage.
    if {[llength $members] > 1 && [string match *stage1* [lindex $members end 2]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set source [$port_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port_in connect $source
    }
    foreach entry $members {
      set flop [$block findInst [lindex $entry 2]]
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[lindex $entry 2]_scan"]
        [$flop findITerm QN] connect $source
      }
      puts $chain_file "$chain $clock [lindex $entry 2]"
    }

    # Each stage inverts (QN to SI), so an odd chain gets an inverter.
    if {[llength $members] % 2} {
      set last [$block findInst [lindex $members end 2]]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] "scan_out_inv_$chain"]
      $inverter setLocation {*}[$last getLocation]
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $source
      set source [odb::dbNet_create $block "scan_out_inverted_$chain"]
      [$inverter findITerm Y] connect $source
    }

    # The RTL ties the output low; the tie goes and the port takes the chain.
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port_out getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      $port_out disconnect
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $port_out connect $source
    puts "place: chain $chain on $clock has [llength $members] flip-flops"
  }
}
close $chain_file
global_connect

# PORT BUFFERS
estimate_parasitics -placement
buffer_ports -inputs -outputs

# REPAIR
# Wires longer than 120 um are cut, which sets the repeater pitch on the
# spine before timing repair.
repair_design -max_wire_length 120 -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5

# SPARE CELLS
# Spare flops on core_clk and spare gates fill the reserve, so that the B
# revision's registers find a clock leaf and gates there. The flops are left
# free, because a dont_touch flop stops the clock tree builder.
lassign [[odb::dbStringProperty_find $block reserve] getValue] rx0 ry0 rx1 ry1
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [um $rx0] && [$box yMin] == [um $ry0]} {
    odb::dbBlockage_destroy $blockage
  }
}

set tie [make_instance spare_tie_low TIELOx1_ASAP7_75t_L]
set tie_net [odb::dbNet_create $block spare_tie_low_net]
[$tie findITerm L] connect $tie_net
set clock_net [[$block findBTerm core_clk] getNet]

set spare_flops 32
set spare_gates {NAND2x1 NOR2x1 INVx2 BUFx2 AO22x1 OA22x2 XOR2x1 AND2x2 OR2x2}
set spare_gate_copies 6
set slots {}
for {set y [expr {$ry0 + 2.0}]} {$y < $ry1 - 2.0} {set y [expr {$y + 2.7}]} {
  for {set x [expr {$rx0 + 2.0}]} {$x < $rx1 - 4.0} {set x [expr {$x + 4.0}]} {
    lappend slots [list $x $y]
  }
}
set slot 0

for {set i 0} {$i < $spare_flops} {incr i} {
  set name spare_flop_$i
  set flop [make_instance $name SDFHx1_ASAP7_75t_L]
  foreach pin {D SI SE} {
    [$flop findITerm $pin] connect $tie_net
  }
  [$flop findITerm CLK] connect $clock_net
  place_inst -name $name -location [lindex $slots $slot]
  incr slot
}
foreach gate $spare_gates {
  for {set i 0} {$i < $spare_gate_copies} {incr i} {
    set name spare_${gate}_$i
    set cell [make_instance $name ${gate}_ASAP7_75t_L]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    place_inst -name $name -location [lindex $slots $slot]
    set_dont_touch $name
    incr slot
  }
}
place_inst -name spare_tie_low -location [lindex $slots $slot]
set_dont_touch spare_tie_low
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# The reserve is closed again to later placement, and left open to the
# legalizer, which must be able to move the spares.
set reserve_blockage [odb::dbBlockage_create $block [um $rx0] [um $ry0] [um $rx1] [um $ry1]]
$reserve_blockage setSoft

# RESULTS
check_supply_pins
save_stage place
write_verilog $build/place.v
