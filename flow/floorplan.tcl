source [file dirname [info script]]/setup.tcl

read_verilog $build/synth.v
link_design $design
read_constraints
if {![check_setup -verbose]} {
  error "floorplan: the constraints leave paths or ports untimed"
}

# OUTLINE
# The width is the top's share of the die and holds the spine pins. The
# height gives 46% utilization with the macros and the placed cells, and
# leaves bands for the spine registers below and the port registers above
# the macros. Rows start one micron inside the die so that pins and rails
# keep apart.
set die_width 280.0
set die_height 127.44
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# MACROS
# Every SRAM stands in the middle band. Its pins lie on the M4 and M5
# tracks, so each bottom sits on a multiple of 0.048 um and its pin edge
# on an M5 track. Macros side by side or stacked keep 0.96 um apart:
# closer, their M4 obstructions break the spacing rule, and the router
# can't reach the pins next to the joint.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set macro_gap 0.96

proc on_track {value} {
  return [expr {ceil($value / 0.048 - 1e-6) * 0.048}]
}

proc stack_height {names} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set height 0.0
  foreach name $names {
    set height [expr {$height + [on_track [expr {[[[$block findInst $name] getMaster] getHeight] / $dbu}]] + $::macro_gap}]
  }
  return [expr {$height - $::macro_gap}]
}

proc place_stack {names x y orient} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set width [expr {[[[$block findInst [lindex $names 0]] getMaster] getWidth] / $dbu}]
  set shift [expr {$orient eq "MY" ? fmod(0.024 - $width, 0.048) : 0.0}]
  set x [expr {ceil(($x - $shift) / 0.048) * 0.048 + $shift}]
  foreach name $names {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set y [expr {$y + [on_track [expr {[[[$block findInst $name] getMaster] getHeight] / $dbu}]] + $::macro_gap}]
  }
  return [expr {$x + $width}]
}

# The band's bottom is a multiple of both the row height and the M4 pitch.
set band_bottom 23.76
set band_top [expr {$band_bottom + 84.0}]

# Facing pairs, one bank each, from the west. The pins of both macros of
# a bank face the 12 um channel that holds the bank logic.
set payload [macros_of fakeram_256x128 *]
if {[llength $payload] == 0 || [llength $payload] % 2} {
  error "floorplan: expected two payload macros a bank, found [llength $payload]"
}
set bank_channel 12.0
set pair_left $core_left
foreach {west east} $payload {
  if {[string map {u_ram_a u_ram_b} $west] ne $east} {
    error "floorplan: $west and $east are not one bank"
  }
  set channel_left [place_stack [list $west] $pair_left $band_bottom MY]
  set pair_left [expr {[place_stack [list $east] [expr {$channel_left + $bank_channel}] $band_bottom R0] + $macro_gap}]
}
set pair_left [expr {$pair_left - $macro_gap}]
puts "floorplan: [expr {[llength $payload] / 2}] banks end at x = [format %.2f $pair_left] um"

# The other eight macros share the remaining width in four columns with
# equal channels, so that no row beside a macro is too short for a tap.
# The reservation map stands low near the spine, staging high near the
# ingress pins, and the descriptor stacks face each other near the egress.
set map [macros_of fakeregfile_64x64 *resv*]
set staging [macros_of fakeregfile_64x64 *ingress*]
set descriptor [macros_of fakeram7_256x32 *]
if {[llength $map] != 2 || [llength $staging] != 2 || [llength $descriptor] != 4} {
  error "floorplan: expected 2 map, 2 staging and 4 descriptor macros"
}
set column_width 8.36
set column_channel [expr {($core_right - $pair_left - 4 * $column_width) / 4.0}]
if {$column_channel < 14.0} {
  error "floorplan: channels of [format %.1f $column_channel] um between the small macros are too short for taps"
}
set column_left [expr {$pair_left + $column_channel}]
place_stack $map $column_left $band_bottom R0
set column_left [expr {$column_left + $column_width + $column_channel}]
place_stack $staging $column_left [expr {floor(($band_top - [stack_height $staging]) / 0.048) * 0.048}] R0
set column_left [expr {$column_left + $column_width + $column_channel}]
place_stack [lrange $descriptor 0 1] $column_left $band_bottom MY
place_stack [lrange $descriptor 2 3] [expr {$core_right - $column_width - 0.048}] $band_bottom R0

# MACRO CHECKS
# Each SRAM lies in the core, on the manufacturing grid, faces a channel
# and overlaps no other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: $name has orientation [$inst getOrient]"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "floorplan: $name overlaps $other"
    }
  }
  lappend placed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ROWS AND TAPS
set macro_halo 1.0
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Spine pins fill the bottom edge from the west, except the east 45 um,
# on alternate M3 and M5 tracks in a fixed order by name. Port pins lie on
# the top edge with the egress at its east end.
proc place_edge_pins {names x_from x_to edge} {
  set length 0.4
  set y [expr {$edge eq "bottom" ? $length / 2 : $::die_height - $length / 2}]
  set step [expr {($x_to - $x_from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    if {$index % 2} {
      set layer M5
      set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
      set width 0.024
    } else {
      set layer M3
      set x [expr {round(($x - 0.009) / 0.036) * 0.036 + 0.009}]
      set width 0.018
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length] -force_to_die_boundary
    incr index
  }
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# The write buses in and the read lanes out serve every bank, so they
# interleave bit by bit under the payload pairs. Control and the ring
# follow, then the own write bus and own lane near staging and egress.
set bus_pins {}
foreach write_in [port_bits spine_wbus_in*] lane_out [port_bits {spine_lane[[]*}] {
  lappend bus_pins $write_in $lane_out
}
set control_pins {}
foreach pattern {spine_port* spine_query* spine_pick* spine_answer* spine_free* spine_addr* spine_desc* spine_rreq* spine_arrival* core_rst_sync node_* scan_* test_mode} {
  lappend control_pins {*}[port_bits $pattern]
}
set own_pins {}
foreach write_out [port_bits {spine_wbus[[]*}] lane_in [port_bits spine_lane_in*] {
  lappend own_pins $write_out $lane_in
}

# The clock enters at the middle of the spine edge, in an M5 slot.
set spine_pins [concat $bus_pins $control_pins $own_pins]
set spine_pins [linsert $spine_pins [expr {[llength $spine_pins] / 2 | 1}] core_clk]
place_edge_pins $spine_pins 0.5 [expr {$die_width - 45.0}] bottom

place_edge_pins [port_bits ingress*] 150.0 215.0 top
place_edge_pins [port_bits egress*] 225.0 [expr {$die_width - 5.0}] top

save_stage floorplan
