source [file dirname [info script]]/setup.tcl
load_top_stage place
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $build/place_report.txt
set file [open $report w]

# AREA AND CELLS
set cells 0
set cell_area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  }
}
puts $file [format "top cells %d, area %.0f um2" $cells $cell_area]
foreach vt {L R SL} {
  puts $file [format "  %-3s %6d  %5.1f%%" ${vt}VT $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cells}]]
}

# TIMING
puts $file "\nsetup at the slow corner, ideal clocks"
puts $file [format "  worst slack %.1f ps, total %.0f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $file [format "  worst hold slack %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]

# SPINE HOPS
# A hop runs from a register next to one partition's spine edge to the next
# register, through the top's repeaters. The read lanes and write buses
# pass one register in the top, the lanes after the OR merge of their half
# of the spine, so each of them is two hops.
set lane_registers [get_cells u_lane_merge.*partial_q*]
set bus_registers [get_cells {wbus_near* wbus_far*}]
set hops [list \
  "read lane in"  [list -through [get_pins u_slice*/spine_lane[*]] -to $lane_registers] \
  "read lane out" [list -from $lane_registers -to [get_pins u_slice*/spine_lane_in[*]]] \
  "write bus in"  [list -through [get_pins u_slice*/spine_wbus[*]] -to $bus_registers] \
  "write bus out" [list -from $bus_registers -to [get_pins u_slice*/spine_wbus_in[*]]] \
  "read request"  [list -through [get_pins {u_slice*/spine_rreq_valid u_slice*/spine_rreq_bank[*] u_slice*/spine_rreq_addr[*]}] \
                        -to [get_pins u_slice*/spine_rreq_in_*]] \
  "register ring" [list -through [get_pins u_slice*/node_out_*] -to [get_pins u_slice*/node_in_*]]]
puts $file "\nspine hops"
foreach {name selection} $hops {
  foreach path [find_timing_paths {*}$selection -path_delay max -group_path_count 1] {
    set end [get_full_name [$path pin]]
    set start [get_full_name [$path startpoint]]
    foreach pin [[$path path] pins] {
      set pin_name [get_full_name $pin]
      if {[string match u_slice* $pin_name] && ![string match */core_clk $pin_name] && $pin_name ne $end} {
        set start $pin_name
      }
    }
    puts $file [format "  %-14s %7.1f ps  %s -> %s" $name [expr {1e12 * [$path slack]}] $start $end]
  }
}
puts $file "\nspine paths between the top's registers and the partitions"
set top_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend top_flops [$inst getName]
  }
}
set top_flops [get_cells $top_flops]
foreach {name from to} [list "top to slice" $top_flops [get_pins u_slice*/spine_*] \
                             "slice to top" [get_pins u_slice*/core_clk] $top_flops] {
  foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
    puts $file [format "  %-14s %7.1f ps  to %s" $name [expr {1e12 * [$path slack]}] [get_full_name [$path pin]]]
  }
}

# TOP UNITS
# Where the placer put the top's own units, against the spine's centre.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
puts $file [format "\ntop units, centre of their cells (spine centre at x %.0f um)" $centre_x]
foreach unit {u_stamper u_placer u_inflight u_addr_merge u_lane_merge u_ring_master u_ring_front u_top_regs u_reset_sync} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] == 0 || [string first "$unit/" [$inst getName]] == 0} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    puts $file [format "  %-14s %6d cells at x %6.0f y %5.0f um" $unit $count \
      [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  }
}

# SPARES
set spares 0
lassign [[odb::dbStringProperty_find $block reserve] getValue] rx0 ry0 rx1 ry1
set outside 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    lassign [$inst getLocation] x y
    if {$x < [um $rx0] || $x > [um $rx1] || $y < [um $ry0] || $y > [um $ry1]} {
      incr outside
    }
  }
}
puts $file "\n$spares spare cells, $outside of them outside the reserve"
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_paths.txt

# ROUTING ESTIMATE
# A global route of the placement, kept out of the database, gives the
# overflow that the router will meet.
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
puts "place_report: written $report"
