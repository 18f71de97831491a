source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints
if {![check_setup -verbose]} {
  error "floorplan: the constraints leave paths or ports untimed"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
# Instance u_slice<p> serves port p: column p mod 4, north row for p < 4.
set slices [partitions]
if {[dict size $slices] != 8} {
  error "floorplan: expected 8 partitions, found [dict size $slices]"
}
set master [[dict get $slices 0] getMaster]
set slice_w [expr {[$master getWidth] / double($dbu)}]
set slice_h [expr {[$master getHeight] / double($dbu)}]

# DIE
# Two rows of four partitions face a central spine, which carries the
# 2,048 bus bits and the top's own logic. At 140 um the spine routed
# globally with M4 and M6 at 47% and 59%, but the detailed router left
# 437,502 violations over its whole height, on M4, M6 and the repeaters'
# vias. 181.15 um gives M4 and M6 29% more tracks. A trial at 180 um had
# failed on pin access at the north partitions' spine edge.
set margin 10.0
set channel 10.0
set spine 181.15
set site_w 0.054
set row_h 0.270
set column_step [expr {$slice_w + $channel}]
set die_w [expr {ceil((2 * $margin + 4 * $slice_w + 3 * $channel) / $site_w) * $site_w}]
set die_h [expr {ceil((2 * $margin + 2 * $slice_h + $spine) / $row_h) * $row_h}]
initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "0 0 $die_w $die_h" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set spine_y0 [expr {$margin + $slice_h}]
set spine_y1 [expr {$die_h - $margin - $slice_h}]
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, spine %.2f um" $die_w $die_h $slice_w $slice_h [expr {$spine_y1 - $spine_y0}]]

# PARTITION PLACEMENT
# The south row is mirrored so that both spine edges face the spine.
# place_macro moves each copy onto the tracks of its pin layers.
dict for {port inst} $slices {
  set column [expr {$port % 4}]
  set x [expr {$margin + $column * $column_step}]
  if {$port < 4} {
    set y [expr {$spine_y1}]
    set orient R0
  } else {
    set y [expr {$margin}]
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orient
  $inst setPlacementStatus FIRM
}

# PARTITION CHECKS
# Each copy lies inside the die in its row's orientation, and neighbours in
# a row leave a plain channel of at most 12 um.
set die [$block getDieArea]
set max_channel [um 12.0]
dict for {port inst} $slices {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "floorplan: $name lies outside the die"
  }
  if {[$inst getOrient] ne [expr {$port < 4 ? "R0" : "MX"}]} {
    error "floorplan: $name has orientation [$inst getOrient]"
  }
  if {$port % 4 < 3} {
    set neighbour [[dict get $slices [expr {$port + 1}]] getBBox]
    set gap [expr {[$neighbour xMin] - [$box xMax]}]
    if {$gap < 0 || $gap > $max_channel} {
      error "floorplan: the channel east of $name is [expr {$gap / double($dbu)}] um"
    }
  }
}

# Every signal pin of every copy must sit on a track of the top.
set off_track 0
set on_track 0
dict for {port inst} $slices {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set pattern [[$block findTrackGrid $layer] getGridPatternX 0]
    lassign $pattern x_origin lines x_pitch
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($x - $x_origin) % $x_pitch != 0} {
      incr off_track
    } else {
      incr on_track
    }
  }
}
if {$off_track > 0} {
  error "floorplan: $off_track partition pins are off the top's tracks"
}
puts "floorplan: $on_track partition pins on track"

# MONITOR KEEP-OUT
# The chip's process and thermal monitor takes 40 x 40 um at the middle of
# the east edge, closed to cells and wires on every layer.
set monitor 40.0
set keepout [list [expr {$die_w - $monitor}] [expr {($die_h - $monitor) / 2}] \
  $die_w [expr {($die_h + $monitor) / 2}]]
lassign $keepout kx0 ky0 kx1 ky1
set blockage [odb::dbBlockage_create $block [um $kx0] [um $ky0] [um $kx1] [um $ky1]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer [um $kx0] [um $ky0] [um $kx1] [um $ky1]
  }
}

# Rows under the keep-out end at its west side, so that no tap lands in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $ky0] || [$box yMin] >= [um $ky1] || [$box xMax] <= [um $kx0]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([um $kx0] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# B REVISION RESERVE
# The spine's east end below the keep-out, past the partitions' last spine
# pins, stays free of logic for port 7's moved egress registers. Spare
# cells are put there after global placement.
set pin_free_end 45.0
set east_end [expr {[[[dict get $slices 3] getBBox] xMax] / double($dbu)}]
set reserve [list [expr {$east_end - $pin_free_end}] $spine_y0 $die_w $ky0]
lassign $reserve rx0 ry0 rx1 ry1
set reserve_blockage [odb::dbBlockage_create $block [um $rx0] [um $ry0] [um $rx1] [um $ry1]]
odb::dbStringProperty_create $block reserve "$rx0 $ry0 $rx1 $ry1"

# ROWS AND TAPS
# Row pieces in the channels and beside the partitions are shorter than a
# tap step, so they are removed and those strips stay plain.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# PORTS
# A cell bus port sits on the die edge straight out from the pin of its
# partition, on the same layer, so its wire is a single vertical run
# through the margin.
set west_ports {}
set aligned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![regexp {^(ingress|egress)(\d)_} $name -> bus port]} {
    lappend west_ports $name
    continue
  }
  set partition_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] eq [dict get $slices $port]} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    error "floorplan: port $name does not reach u_slice$port directly"
  }
  set box [$partition_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$port < 4 ? $die_h : 0.0}]
  set layer [[lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set width [expr {[$box dx] / double($dbu)}]
  place_pin -pin_name $name -layer [$layer getName] -location "$x $y" -pin_size "$width 0.300" \
    -force_to_die_boundary
  incr aligned
}

# Ring, clocks, resets and test ports enter at the spine's west end, on
# M4. On M6 the router left 27 shorts and spacing faults between these
# pins and the supply straps that end at the west edge.
set_io_pin_constraint -pin_names $west_ports -region "left:[expr {$spine_y0 + 2}]-[expr {$spine_y1 - 2}]"
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
puts "floorplan: $aligned cell bus ports aligned to their partitions, [llength $west_ports] on the west edge"

# AREA
set area_core [expr {$die_w * $die_h}]
set area_slices [expr {8 * $slice_w * $slice_h}]
puts [format "floorplan: partitions cover %.1f%% of the die" [expr {100.0 * $area_slices / $area_core}]]

save_stage floorplan
