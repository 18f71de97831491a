source [file dirname [info script]]/../flow/top/setup.tcl

# PORT 7 EGRESS STAGE ON THE ROUTED TOP
# The B revision's netlist change, made on the base revision's final
# database: one register on each of port 7's egress outputs and on its
# credit input, the ports moved to the east edge below the keep-out, and
# the new cells placed in the reserve at the spine's east end. The clock
# tree is frozen, so the registers join the two leaves that already clock
# the spare flops there. Every other cell keeps its place.
set ::clock_tree_built 1
read_db $::env(BASE_DB)
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M6
global_route -start_incremental
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The finishing stage's rows under the partitions go, so that the new cells
# are legalized on the base revision's own rows. They come back in the
# B revision's finishing stage.
foreach row [$block getRows] {
  if {[string match ROW_COVER_* [$row getName]]} {
    odb::dbRow_destroy $row
  }
}

lassign [[odb::dbStringProperty_find $block reserve] getValue] rx0 ry0 rx1 ry1
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "edit: no master $name"
  }
  return $found
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [master $master] $name]
  $inst setOrient R0
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "edit: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# FILL
# The final fill goes, and the finishing stage fills again. Fillers are
# named by row and site, so those in untouched rows come back unchanged.
remove_fillers

# Only the new cells may move in legalization.
set status {}
set origin {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set origin [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  $inst setPlacementStatus LOCKED
}

# CLOCK LEAVES
# The leaves that clock the spare flops, with their drivers.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match spare_flop_* [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    dict set leaves [$net getName] $net
  }
}
if {[dict size $leaves] == 0} {
  error "edit: no spare flop on a clock leaf"
}
set leaf_drivers {}
dict for {name net} $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      set drive [regexp -inline {x\d+} [[$buffer getMaster] getName]]
      lappend leaf_drivers [list $name [string range $drive 1 end] {*}[center $buffer]]
      puts "edit: leaf $name from [$buffer getName] ([[$buffer getMaster] getName]) at [center $buffer]"
    }
  }
}

# CORE RESET
# The registers with a reset take the top's core reset low-active. The
# reset register's output (QN, low-active) is followed through its buffer
# tree, polarity and all, to the net whose driver lies nearest the reserve.
# A high-active net gets an inverter of its own in the reserve.
set reset_flop [$block findInst {u_reset_sync.core_rst$_DFF_P_}]
if {$reset_flop eq "NULL"} {
  error "edit: no core reset register"
}
set reserve_x [expr {($rx0 + $rx1) / 2.0}]
set reserve_y [expr {($ry0 + $ry1) / 2.0}]
set start [[$reset_flop findITerm QN] getNet]
set queue [list [list $start 1]]
set seen [dict create [$start getName] 1]
set reset_source ""
set best 1e9
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net low_active
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - $reserve_x) + abs($y - $reserve_y)}]
      if {$distance < $best} {
        set best $distance
        set reset_source [list $net $low_active $x $y]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $cell -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
          dict set seen [[$output getNet] getName] 1
          lappend queue [list [$output getNet] [expr {$kind eq "BUF" ? $low_active : !$low_active}]]
        }
      }
    }
  }
}
lassign $reset_source reset_net low_active driver_x driver_y
puts "edit: core reset from net [$reset_net getName] ([expr {$low_active ? {low} : {high}}]-active), [format %.1f $best] um from the reserve"

# Far from the reserve, the reset takes a repeater every 150 um or less on
# a branch of its own, and a high-active one ends on an inverter.
set target_x [expr {$rx0 + 4.0}]
set target_y [expr {$ry0 + 5.0}]
set hops [expr {int(ceil($best / 150.0))}]
for {set hop 1} {$hop < $hops} {incr hop} {
  set x [expr {$driver_x + ($target_x - $driver_x) * $hop / double($hops)}]
  set y [expr {$driver_y + ($target_y - $driver_y) * $hop / double($hops)}]
  set repeater [new_cell BUFx4_ASAP7_75t_R eco_core_rst_buf$hop $x $y]
  [$repeater findITerm A] connect $reset_net
  set reset_net [new_net eco_core_rst$hop]
  [$repeater findITerm Y] connect $reset_net
}
if {!$low_active} {
  set inverter [new_cell INVx2_ASAP7_75t_R eco_core_rst_n_inv $target_x $target_y]
  [$inverter findITerm A] connect $reset_net
  set reset_net [new_net eco_core_rst_n]
  [$inverter findITerm Y] connect $reset_net
}

# SCAN ENABLE
# The scan enable net of the top's register nearest the reserve feeds two
# new buffers, which drive the new registers.
set scan_enable ""
set best 1e9
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [string match *tie* [$net getName]]} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $rx0) + abs($y - $reserve_y)}]
  if {$distance < $best} {
    set best $distance
    set scan_enable $net
  }
}
puts "edit: scan enable from net [$scan_enable getName], [format %.1f $best] um from the reserve"

# CHAIN LINK
# The new registers join the top's chain at the link between two of its
# registers nearest the reserve (scan_chains.txt of the base revision).
set chain_file [open $::env(BASE_CHAINS)]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
set link -1
set best 1e9
for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
  lassign [lindex $chain_lines $index] chain clock name
  lassign [lindex $chain_lines [expr {$index + 1}]] next_chain - next_name
  if {$clock ne "core_clk" || $next_chain ne $chain} {
    continue
  }
  set distance 0.0
  foreach flop_name [list $name $next_name] {
    lassign [center [$block findInst [string map {\\ {}} $flop_name]]] x y
    set distance [expr {$distance + abs($x - $rx0) + abs($y - $reserve_y)}]
  }
  if {$distance < $best} {
    set best $distance
    set link $index
  }
}
lassign [lindex $chain_lines $link] link_chain - link_from
lassign [lindex $chain_lines [expr {$link + 1}]] - - link_to
set link_to_inst [$block findInst [string map {\\ {}} $link_to]]
set scan_source [[$link_to_inst findITerm SI] getNet]
puts "edit: chain $link_chain opened between $link_from and $link_to"

# PORTS
# A port reaches its partition pin through its port buffer and, on the
# credit input, a chain of hold buffers. The port buffer moves with the
# port, and the hold buffers go, since the new register now ends that
# path. The ports keep the order of their partition pins from west to
# east, bottom to top on the east edge, on M4 from 2 um above the
# reserve's bottom edge.
set slice [$block findInst u_slice7]
proc slice_pin_on {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $::slice} {
      return $iterm
    }
  }
  return ""
}
proc other_signal_net {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return [$iterm getNet]
    }
  }
  return ""
}
set ports {}
set removed 0
set emptied {}
foreach bterm [$block getBTerms] {
  if {![regexp {^egress7_} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffers {}
  while {[set slice_pin [slice_pin_on $net]] eq ""} {
    set next ""
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst in $buffers} {
        continue
      }
      incr others
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next $inst
      }
    }
    if {$others != 1} {
      set next ""
    }
    if {$next eq "" || [llength $buffers] > 20} {
      error "edit: [$bterm getName] reaches u_slice7 through more than single buffers"
    }
    lappend buffers $next
    set net [other_signal_net $next $net]
  }
  if {[llength $buffers] == 0} {
    error "edit: [$bterm getName] has no port buffer"
  }
  # the net on the partition's side of the port buffer
  set port_buffer [lindex $buffers 0]
  set port_side [$bterm getNet]
  set split_net [other_signal_net $port_buffer $port_side]
  foreach inst [lrange $buffers 1 end] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend emptied [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  lappend emptied [$slice_pin getNet]
  lappend ports [list [lindex [center $slice_pin] 0] $bterm $slice_pin $split_net $port_buffer]
}
puts "edit: $removed hold buffers removed from the credit input"
set ports [lsort -real -index 0 $ports]
if {[llength $ports] != 131} {
  error "edit: expected 131 egress ports of port 7, found [llength $ports]"
}
set port_pitch 0.48
set port_y0 [expr {$ry0 + 2.0}]
set port_y1 [expr {$port_y0 + ([llength $ports] - 1) * $port_pitch}]
if {$port_y1 > $ry1 - 2.0} {
  error "edit: the ports do not fit below the keep-out"
}

# REGISTERS
# A register, its output inverter (the scan flip-flop has only QN) and,
# for valid, first and credit, an AND gate with the reset. Registers
# stand in a block beside the leaf drivers, the inverters by the ports.
set columns 8
set flop_x0 [expr {$rx0 + 8.0}]
set flop_y0 [expr {$ry0 + 6.0}]
set column_pitch 4.0
set row_pitch 0.54
set rows [expr {int(ceil([llength $ports] / double($columns)))}]
set leaf_names [lmap entry [lsort -real -index 2 $leaf_drivers] {lindex $entry 0}]
set chain_order {}
set index 0
set moved_buffers 0
foreach entry $ports {
  lassign $entry - bterm slice_pin port_net port_buffer
  set name [$bterm getName]
  set y [expr {$port_y0 + $index * $port_pitch}]
  set column [expr {$index / $rows}]
  set row [expr {$index % $rows}]
  set flop_x [expr {$flop_x0 + $column * $column_pitch}]
  set flop_y [expr {$flop_y0 + $row * $row_pitch}]
  set leaf [dict get $leaves [lindex $leaf_names [expr {$column * [llength $leaf_names] / $columns}]]]
  set safe [string map {[ _ ] _} $name]

  # the partition's pin leaves the port net for a net of its own
  set inner [new_net "slice7_[string map {egress7_ egress_} $name]"]
  $slice_pin disconnect
  $slice_pin connect $inner

  if {$name eq "egress7_credit"} {
    set flop_name {slice7_egress_credit$_SDFF_PP0_}
    set flop_input $port_net
    set flop_output $inner
  } else {
    set suffix [expr {$name in {egress7_valid egress7_first} ? {$_SDFF_PP0_} : {$_DFF_P_}}]
    # Bus registers are named as synthesis names them in the database, with
    # escaped brackets, so that the extracted parasitics find them.
    set flop_name "[string map {[ \\[ ] \\]} $name]$suffix"
    set flop_output $port_net
    # The partition's output pin drives a buffer beside it, which drives
    # the 140 um up to the reserve.
    lassign [center $slice_pin] pin_x pin_y
    set driver [new_cell BUFx4_ASAP7_75t_R eco_${safe}_in $pin_x [expr {$pin_y - 6.0}]]
    [$driver findITerm A] connect $inner
    set flop_input [new_net eco_${safe}_d]
    [$driver findITerm Y] connect $flop_input
  }
  set flop [new_cell SDFHx1_ASAP7_75t_R $flop_name $flop_x $flop_y]
  if {$name in {egress7_valid egress7_first egress7_credit}} {
    set gate [new_cell AND2x2_ASAP7_75t_R eco_${safe}_reset [expr {$flop_x - 1.5}] $flop_y]
    [$gate findITerm A] connect $flop_input
    [$gate findITerm B] connect $reset_net
    set gated [new_net eco_${safe}_gated]
    [$gate findITerm Y] connect $gated
    [$flop findITerm D] connect $gated
  } else {
    [$flop findITerm D] connect $flop_input
  }
  set inverted [new_net eco_${safe}_n]
  [$flop findITerm QN] connect $inverted
  set inverter_x [expr {$name eq "egress7_credit" ? $flop_x + 1.5 : $rx1 - 3.0}]
  set inverter_y [expr {$name eq "egress7_credit" ? $flop_y : $y}]
  # The credit's inverter drives the 140 um down to the partition pin.
  set inverter_cell [expr {$name eq "egress7_credit" ? "INVx4_ASAP7_75t_R" : "INVx2_ASAP7_75t_R"}]
  set inverter [new_cell $inverter_cell eco_${safe}_out $inverter_x $inverter_y]
  [$inverter findITerm A] connect $inverted
  [$inverter findITerm Y] connect $flop_output
  [$flop findITerm CLK] connect $leaf
  lappend chain_order [list [$flop getName] $flop $flop_output]

  if {$port_buffer ne ""} {
    $port_buffer setPlacementStatus PLACED
    $port_buffer setLocation [um [expr {$rx1 - 1.5}]] [um $y]
    incr moved_buffers
  }
  place_pin -pin_name $name -layer M4 -location [list $die_x1 $y] -pin_size {0.300 0.024} \
    -force_to_die_boundary
  incr index
}

puts "edit: $moved_buffers port buffers moved to their ports"
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# SCAN
# The credit register comes first, then the rest column by column. Each
# new register with its output inverter keeps the polarity, so the link's
# far end still sees its pattern unchanged, later by 131 shifts.
set se_buffers {}
set se_groups 4
for {set group 0} {$group < $se_groups} {incr group} {
  set x [expr {$flop_x0 + (2 * $group + 1) * $columns / (2.0 * $se_groups) * $column_pitch}]
  set buffer [new_cell BUFx4_ASAP7_75t_R eco_scan_en_buf$group $x [expr {$flop_y0 - 1.08}]]
  [$buffer findITerm A] connect $scan_enable
  set net [new_net eco_scan_en$group]
  [$buffer findITerm Y] connect $net
  lappend se_buffers $net
}
set credit_entry [lsearch -inline -index 0 -glob $chain_order slice7_egress_credit*]
set chain_order [concat [list $credit_entry] [lsearch -all -inline -not -index 0 -glob $chain_order slice7_egress_credit*]]
set source $scan_source
set position 0
set chain_names {}
foreach entry $chain_order {
  lassign $entry - flop output
  [$flop findITerm SI] connect $source
  [$flop findITerm SE] connect [lindex $se_buffers [expr {$se_groups * $position / [llength $chain_order]}]]
  lappend chain_names [$flop getName]
  set source $output
  incr position
}
[$link_to_inst findITerm SI] disconnect
[$link_to_inst findITerm SI] connect $source

# The base revision's chain list with the new registers in the link.
set file [open $build/scan_chains.txt w]
for {set index 0} {$index < [llength $chain_lines]} {incr index} {
  puts $file [lindex $chain_lines $index]
  if {$index == $link} {
    foreach name $chain_names {
      puts $file "$link_chain core_clk [string map {[ \\[ ] \\]} $name]"
    }
  }
}
close $file

# LEGALIZATION
detailed_placement

# A point inside a partition moves above or below it, to the side of the
# driver, where there are rows.
proc outside_blocks {x y driver_y} {
  dict for {port inst} [partitions] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($::dbu)}]
    set x1 [expr {[$box xMax] / double($::dbu)}]
    set y0 [expr {[$box yMin] / double($::dbu)}]
    set y1 [expr {[$box yMax] / double($::dbu)}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {$driver_y < ($y0 + $y1) / 2.0 ? $y0 - 3.0 : $y1 + 3.0}]
    }
  }
  return [list $x $y]
}

# LONG INPUTS
# A new net with a single load that would see more than 90% of the 320 ps
# slew limit at placement gets a buffer midway, as in the base revision's
# ECO.
set eco_max_slew [expr {0.9 * 320.0}]
estimate_parasitics -placement
set buffered 0
foreach net [$block getNets] {
  if {![regexp {^(slice7_egress_|eco_)} [$net getName]] && ![regexp {^egress7_} [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  foreach iterm $loads {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set slew [get_property $pin slew_max]
    if {$slew <= $eco_max_slew || $driver eq ""} {
      continue
    }
    lassign [center $driver] x0 y0
    lassign [center $iterm] x1 y1
    set location [outside_blocks [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $y0]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin \
      -location $location -buffer_name eco_long_buf$buffered -net_name eco_long_net$buffered
    puts "edit: buffer before $pin_name ([format %.1f $slew] ps) at $location um"
    incr buffered
  }
}
if {$buffered} {
  detailed_placement
}
puts "edit: $buffered long inputs buffered"

# Original placement states back, for every cell that was there before.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}

# GLOBAL ROUTE
# Every net of a new or moved cell loses its wires and is routed again:
# the port nets, the chain link, the two clock leaves, the scan enable and
# reset nets. Every other wire stays as it was.
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $origin $name]} {
    if {[dict get $origin $name] eq $state} {
      continue
    }
    incr moved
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
puts "edit: $moved cells moved, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental

# CHECKS
check_supply_pins
check_placement -verbose -report_file_name $build/edit_check.rpt
puts "edit: [llength $chain_names] registers on the leaves [join [dict keys $leaves] {, }]"
save_stage edit
write_verilog $build/edit.v
