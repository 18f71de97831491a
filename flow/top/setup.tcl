source [file dirname [info script]]/../setup.tcl
if {[info exists ::env(TOP_HOOKS)]} {
  source $::env(TOP_HOOKS)
}

# PARTITION VIEWS
# One abstract, and one timing view for each corner loaded, stand for all
# eight copies.
set slice_views $::env(SLICE_VIEWS)
read_lef $slice_views/sbuf_slice.lef
foreach name $corners {
  set role [dict get {SS slow TT typical FF fast} $name]
  set scene {}
  if {[llength $corners] > 1} {
    set scene [list -corner $role]
  }
  read_liberty {*}$scene $slice_views/sbuf_slice_$role.lib
}

# WIRE ESTIMATES
# The top's long wires are spine trunks on M4 and M6 with drops on M3 and
# M5, so placement estimates take M4's values, not the platform's mean,
# which is set for short local wires on M2 and M3.
proc load_top_stage {stage} {
  load_stage $stage
  set_wire_rc -signal -layer M4
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      regexp {(\d+)$} [$inst getName] -> port
      dict set found $port $inst
    }
  }
  return $found
}

# SPINE NETS
# Read lanes and read requests keep to M5 and M6, write buses and the other
# spine nets longer than 20 um to M3 and M4. The lists follow each path
# from a partition's spine pin through repeaters and the lane merge to the
# next register or partition, so that they also hold after repair, which
# names new nets. Clock nets reached through the registers are left out.
proc spine_net_lists {} {
  set block [ord::get_db_block]
  set lane_outputs [get_pins -quiet {u_slice*/spine_lane[*] u_slice*/spine_rreq_valid u_slice*/spine_rreq_bank[*] u_slice*/spine_rreq_addr[*]}]
  set lane_inputs [get_pins -quiet {u_slice*/spine_lane_in[*]}]
  set outputs [get_pins -quiet -filter "direction == output" {u_slice*/spine_* u_slice*/node_*}]
  set inputs [get_pins -quiet -filter "direction == input" {u_slice*/spine_* u_slice*/node_*}]
  set lane_cone [concat [get_fanout -flat -from $lane_outputs] [get_fanin -flat -to $lane_inputs]]
  set bus_cone [concat [get_fanout -flat -from $outputs] [get_fanin -flat -to $inputs]]
  set lanes {}
  foreach net [get_nets -quiet -of_objects $lane_cone] {
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net getSigType] ne "CLOCK"} {
      dict set lanes [get_full_name $net] 1
    }
  }
  set buses {}
  foreach net [get_nets -quiet -of_objects $bus_cone] {
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [dict exists $lanes $name]} {
      continue
    }
    set box [$db_net getTermBBox]
    if {[$box dx] + [$box dy] > [um 20.0]} {
      dict set buses $name 1
    }
  }
  return [list [get_nets [dict keys $lanes]] [get_nets [dict keys $buses]]]
}

# CLOCK BALANCE
# Each tap's tree is balanced against its own two partitions, but the
# columns hold from about a thousand to three thousand of the top's
# registers, so the trees below the taps differ in depth. A quicker tap
# gets buffers ahead of its tap buffer, one at a time, while that narrows
# the spread of the columns' mean clock arrivals at the slow corner, down
# to 8 ps. The clock tree stage balances on placement estimates and the
# global route stage again on the global routes.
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

# Puts a delay buffer ahead of a clock input, at x y.
proc clock_delay_buffer {iterm prefix x y} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set name ${prefix}_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set source [$iterm getNet]
  [$buffer findITerm A] connect $source
  $iterm disconnect
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}

proc tap_register_pins {} {
  set block [ord::get_db_block]
  set found {}
  foreach column {0 1 2 3} {
    lappend found [tap_registers [$block findNet clock_tap_${column}_net]]
  }
  return $found
}

proc balance_taps {stage} {
  set block [ord::get_db_block]
  set tap_pins [tap_register_pins]
  set added 0
  set step 0.0
  while {$added < 40} {
    set means [lmap pins $tap_pins {mean_arrival $pins}]
    set latest [tcl::mathfunc::max {*}$means]
    set quickest [lsearch -exact $means [tcl::mathfunc::min {*}$means]]
    puts "$stage: tap means [lmap mean $means {format %.1f $mean}] ps"
    if {$added > 0 && $step == 0.0} {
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
    clock_delay_buffer [$tap findITerm A] clock_tap_${quickest}_pad {*}[$tap getLocation]
    set last $quickest
    set before [lindex $means $quickest]
    incr added
    estimate_for $stage
  }
  puts "$stage: $added buffers even out the taps"
}

# PARTITION CLOCK PINS
# Below each tap the tree to the top's registers, which stand over the
# whole spine, can be slower than the partitions' own insertion delay, and
# the partitions' pins hang near the tap. Each partition's clock pin then
# gets buffers of its own, one at a time, until its registers are clocked
# within half a buffer's delay of the mean of its column's top registers
# at the slow corner. The insertion delay is the one of the partition's
# slow timing view.
proc balance_partition_pins {stage} {
  set view [open $::slice_views/sbuf_slice_slow.lib]
  regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} [read $view] -> insertion
  close $view
  set tap_pins [tap_register_pins]
  dict for {port inst} [partitions] {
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
      lassign [$pin getAvgXY] found x y
      set y [expr {$port < 4 ? $y - [um 3.0] : $y + [um 2.0]}]
      clock_delay_buffer $pin clock_${port}_delay $x $y
      set before $arrival
      incr chain
      estimate_for $stage
    }
    puts "$stage: u_slice$port [format %.1f $arrival] ps against [format %.1f $target] ps, $chain buffers"
  }
}

proc estimate_for {stage} {
  if {$stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}
