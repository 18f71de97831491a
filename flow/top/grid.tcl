source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_top_stage eco
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# M7 BANDS OVER THE PARTITIONS
# The static drop analysis draws a partition's whole current into its M6
# supply pins at the middle of its outline. With the top's M7 straps every
# 10.8 um, that current ran up to 4.7 um along a 0.288 um pin stripe and
# then along one or two straps to the chip grid's feed points, which read
# 5.65% on VDD. Each partition therefore gets a band of M7 straps of both
# nets over its middle, 16 um wide: the top's strap width at the closest
# spacing that the rules allow for it (0.072 um), interleaved and centred
# so that a strap of each net lies 0.308 um from the middle, each with a
# via array onto every pin stripe of its net. The top's own straps, which
# are also its supply pins, are cut back where they would crowd the band,
# and end 0.5 um short of it. No signal runs on M7 above a partition, so
# no route changes, and the spine keeps its grid.
set band_half [um 8.0]
set strap_width [um 0.544]
set clearance [um 0.072]
set band_pitch [expr {2 * ($strap_width + $clearance)}]
set end_gap [um 0.5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set array [$block findVia via6_7_544_288_4_7_78_78]
if {$array eq "NULL"} {
  error "grid: the top's V6 array via6_7_544_288_4_7_78_78 is missing"
}

set cut_straps 0
set cut_vias 0
set cut_pins 0
set straps 0
set vias 0
dict for {port inst} [partitions] {
  set bbox [$inst getBBox]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    error "grid: [$inst getName] has orientation $orient"
  }
  set mid [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y_from [$bbox yMin]
  set y_to [$bbox yMax]
  set band_left [expr {$mid - $band_half - $strap_width / 2 - $clearance}]
  set band_right [expr {$mid + $band_half + $strap_width / 2 + $clearance}]

  foreach name {VDD VSS} {
    set net [$block findNet $name]

    # Existing straps and their V6 arrays inside the band are cut back
    # to the partition's outline.
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $band_left || [$box xMin] >= $band_right
            || [$box yMax] <= $y_from || [$box yMin] >= $y_to} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [$via getBottomLayer] eq $m6} {
            odb::dbSBox_destroy $box
            incr cut_vias
          }
          continue
        }
        if {[$box getTechLayer] ne $m7} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_lo y_lo x_hi y_hi
        odb::dbSBox_destroy $box
        incr cut_straps
        if {$y_lo < $y_from - $end_gap} {
          odb::dbSBox_create $swire $m7 $x_lo $y_lo $x_hi [expr {$y_from - $end_gap}] STRIPE
        }
        if {$y_hi > $y_to + $end_gap} {
          odb::dbSBox_create $swire $m7 $x_lo [expr {$y_to + $end_gap}] $x_hi $y_hi STRIPE
        }
      }
    }

    # The top's supply pins are its full-height M7 straps, so they are cut
    # back in the same way.
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set kept {}
        set cut 0
        foreach box [$bpin getBoxes] {
          set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lassign $shape layer x_lo y_lo x_hi y_hi
          if {$layer ne $m7 || $x_hi <= $band_left || $x_lo >= $band_right
              || $y_hi <= $y_from || $y_lo >= $y_to} {
            lappend kept $shape
            continue
          }
          set cut 1
          if {$y_lo < $y_from - $end_gap} {
            lappend kept [list $layer $x_lo $y_lo $x_hi [expr {$y_from - $end_gap}]]
          }
          if {$y_hi > $y_to + $end_gap} {
            lappend kept [list $layer $x_lo [expr {$y_to + $end_gap}] $x_hi $y_hi]
          }
        }
        if {!$cut} {
          continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        incr cut_pins
        foreach shape $kept {
          set piece [odb::dbBPin_create $bterm]
          odb::dbBox_create $piece {*}$shape
          $piece setPlacementStatus $status
        }
      }
    }

    # Pin stripes of this net on M6, as centre lines in die coordinates
    set stripes {}
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6} {
          continue
        }
        set x_lo [expr {[$bbox xMin] + [$box xMin]}]
        set x_hi [expr {[$bbox xMin] + [$box xMax]}]
        if {$orient eq "R0"} {
          set y [expr {[$bbox yMin] + ([$box yMin] + [$box yMax]) / 2}]
        } else {
          set y [expr {[$bbox yMax] - ([$box yMin] + [$box yMax]) / 2}]
        }
        lappend stripes [list $x_lo $x_hi $y]
      }
    }
    if {![llength $stripes]} {
      error "grid: [$inst getName] has no M6 pin on $name"
    }

    # The band's straps of this net, VDD left of the middle and VSS right
    set swire [odb::dbSWire_create $net ROUTED]
    set first [expr {$mid + ($name eq "VDD" ? -1 : 1) * $band_pitch / 4}]
    set count [expr {$band_half / $band_pitch + 1}]
    for {set k [expr {-$count}]} {$k <= $count} {incr k} {
      set x [expr {$first + $k * $band_pitch}]
      if {abs($x - $mid) > $band_half} {
        continue
      }
      set left [expr {$x - $strap_width / 2}]
      set right [expr {$left + $strap_width}]
      odb::dbSBox_create $swire $m7 $left $y_from $right $y_to STRIPE
      incr straps
      foreach stripe $stripes {
        lassign $stripe x_lo x_hi y
        if {$x_lo <= $left && $x_hi >= $right} {
          odb::dbSBox_create $swire $array $x $y STRIPE
          incr vias
        }
      }
    }
  }
}
puts "grid: $cut_straps straps and $cut_pins pins cut back, $cut_vias V6 arrays removed; $straps M7 straps and $vias V6 arrays added over [dict size [partitions]] partitions"

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set markers [routing_markers $build/grid_drc.rpt]
puts "grid: $markers routing rule markers"
if {$markers} {
  error "grid: the new straps break routing rules"
}
save_stage grid
