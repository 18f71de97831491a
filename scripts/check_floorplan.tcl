# Holds a placed level and its flow settings to the floorplan and scan targets.
# Environment: LEVEL (sbuf_slice, sbuf_top or sbuf_top_b for the B revision),
# DEF, PLATFORM_DIR, and for the top BLOCK_LEF (the partition's abstract).

set level $::env(LEVEL)
if {$level ni {sbuf_slice sbuf_top sbuf_top_b}} {
  error "check_floorplan: unknown level $level"
}
set platform $::env(PLATFORM_DIR)
set failures 0
set checks 0

proc verdict {ok what} {
  incr ::checks
  if {$ok} {
    puts "pass  $what"
  } else {
    incr ::failures
    puts "FAIL  $what"
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level ne "sbuf_slice"} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# UTILIZATION
# Cells, taps and macros over the core, as the placement check counts it.
set used 0.0
set macros {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[string match SDF* $name]} {
    lappend flops $inst
  } elseif {[string match DFF* $name]} {
    lappend plain_flops $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]

# PINS
# Returns the edge of the die that a pin lies on.
proc pin_edge {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set die [[ord::get_db_block] getDieArea]
      if {[$box yMin] <= [$die yMin]} {
        return south
      }
      if {[$box yMax] >= [$die yMax]} {
        return north
      }
      if {[$box xMin] <= [$die xMin]} {
        return west
      }
      if {[$box xMax] >= [$die xMax]} {
        return east
      }
    }
  }
  return none
}

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}

proc signal_pins {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# SCAN
# True when a net reaches the scan input of a scan flip-flop, through at
# most DEPTH buffers.
proc reaches_scan_input {net depth} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {$depth > 0 && [string match BUF* [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [reaches_scan_input [$out getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# ROUTING LAYERS
# The flow's own setting, read from the placement scripts.
proc routing_top_layer {pattern} {
  set top {}
  foreach script [glob $pattern] {
    set text [read [open $script]]
    foreach {line layer} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+M\d+-(M\d+)} $text] {
      lappend top $layer
    }
  }
  return [lsort -unique $top]
}

if {$level eq "sbuf_slice"} {

  # OUTLINE
  set ratio [expr {$die_width / $die_height}]
  verdict [expr {$ratio >= 1.8 && $ratio <= 2.3}] "outline [format %.1f $die_width] x [format %.1f $die_height] um is about 2:1 ([format %.2f $ratio])"
  verdict [expr {abs($utilization - 46.0) <= 4.0}] "utilization [format %.1f $utilization]% is within 4 points of 46%"

  # MACROS
  set band_low [expr {[$die yMax]}]
  set band_high 0
  foreach inst $macros {
    set box [$inst getBBox]
    set band_low [expr {min($band_low, [$box yMin])}]
    set band_high [expr {max($band_high, [$box yMax])}]
    verdict [expr {[$inst getOrient] in {R0 MY}}] "[$inst getName] stands upright with its pins to a channel ([$inst getOrient])"
  }
  set package [read [open rtl/sbuf_pkg.sv]]
  regexp {SLICE_BANKS\s*=\s*(\d+)} $package -> banks
  set expected [expr {2 * $banks + 8}]
  verdict [expr {[llength $macros] == $expected}] "[llength $macros] macros placed, $expected expected at $banks banks"
  verdict [expr {[um $band_low] >= 20.0 && [um [expr {[$die yMax] - $band_high}]] >= 15.0}] "macros stay in the middle band ([format %.1f [um $band_low]] to [format %.1f [um $band_high]] um)"

  # PIN SIDES
  set misplaced {}
  set spine_east 0.0
  set ingress_east 0.0
  set egress_west $die_width
  foreach bterm [signal_pins] {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    if {[string match ingress* $name] || [string match egress* $name]} {
      set want north
      if {[string match ingress* $name]} {
        set ingress_east [expr {max($ingress_east, [pin_x $bterm])}]
      } else {
        set egress_west [expr {min($egress_west, [pin_x $bterm])}]
      }
    } else {
      set want south
      set spine_east [expr {max($spine_east, [pin_x $bterm])}]
    }
    if {$edge ne $want || [pin_layer $bterm] ni {M3 M5}} {
      lappend misplaced "$name ($edge, [pin_layer $bterm])"
    }
  }
  verdict [expr {![llength $misplaced]}] "spine pins on the south edge, port pins on the north edge, all on M3 or M5 [lrange $misplaced 0 3]"
  verdict [expr {$spine_east <= $die_width - 45.0}] "the east 45 um of the spine edge is free of pins (last pin at [format %.1f $spine_east] um)"
  verdict [expr {$egress_west > $ingress_east}] "egress pins lie east of the ingress pins"

  # SCAN
  verdict [expr {![llength $plain_flops] && [llength $flops]}] "[llength $flops] scan flip-flops and [llength $plain_flops] plain ones"
  set chains 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_in*} [$bterm getName]] && [reaches_scan_input [$bterm getNet] 3]} {
      incr chains
    }
  }
  verdict [expr {$chains == 4}] "$chains of 4 scan inputs drive a chain"

  # ROUTING
  verdict [expr {[routing_top_layer flow/place*.tcl] eq "M6"}] "placement routes signals up to [routing_top_layer flow/place*.tcl], M6 expected"

} else {

  # PARTITIONS
  set slices [lsort -dictionary -index 0 [lmap inst $macros {
    if {![string match u_slice* [$inst getName]]} { continue }
    list [$inst getName] $inst
  }]]
  verdict [expr {[llength $slices] == 8}] "[llength $slices] partitions placed, 8 expected"
  foreach entry $slices {
    lassign $entry name inst
    set port [string range $name 7 end]
    set want [expr {$port < 4 ? "R0" : "MX"}]
    verdict [expr {[$inst getOrient] eq $want}] "$name is placed $want ([$inst getOrient])"
  }

  # CHANNELS
  foreach row {{0 1 2 3} {4 5 6 7}} {
    for {set i 0} {$i < 3} {incr i} {
      set west [[lindex $slices [lindex $row $i] 1] getBBox]
      set east [[lindex $slices [lindex $row [expr {$i + 1}]] 1] getBBox]
      set channel [um [expr {[$east xMin] - [$west xMax]}]]
      verdict [expr {$channel >= 0.0 && $channel <= 12.0}] "channel between u_slice[lindex $row $i] and u_slice[lindex $row [expr {$i + 1}]] is [format %.2f $channel] um"
    }
  }

  # KEEP-OUT
  # 40 x 40 um at the middle of the east edge, blocked for placement and routing.
  set keep_left [expr {[$die xMax] - 40 * $dbu}]
  set keep_bottom [expr {([$die yMin] + [$die yMax]) / 2 - 20 * $dbu}]
  set keep_top [expr {$keep_bottom + 40 * $dbu}]
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_left && [$box xMax] >= [$die xMax] && [$box yMin] <= $keep_bottom && [$box yMax] >= $keep_top} {
      set placement_blocked 1
    }
  }
  verdict $placement_blocked "placement blockage covers the 40 x 40 um keep-out"
  set routing_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_left && [$box xMax] >= [$die xMax] && [$box yMin] <= $keep_bottom && [$box yMax] >= $keep_top} {
      lappend routing_blocked [[$box getTechLayer] getName]
    }
  }
  set open_layers [lmap layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer in $routing_blocked} { continue }
    set layer
  }]
  verdict [expr {![llength $open_layers]}] "routing blockage covers the keep-out on M1 to M7 [expr {[llength $open_layers] ? "([join $open_layers] open)" : ""}]"
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keep_left && [$box yMax] > $keep_bottom && [$box yMin] < $keep_top} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$intruders instances inside the keep-out"

  # PIN SIDES
  # In the B revision port 7's egress bus and credit stand on the east edge
  # below the keep-out.
  set misplaced {}
  set moved {}
  foreach bterm [signal_pins] {
    set name [$bterm getName]
    if {$level eq "sbuf_top_b" && [regexp {^egress7_(valid|first|data|credit)} $name]} {
      set want east
      lappend moved $bterm
    } elseif {[regexp {^(ingress|egress)(\d)_} $name -> kind port]} {
      set want [expr {$port < 4 ? "north" : "south"}]
    } else {
      set want west
    }
    if {[pin_edge $bterm] ne $want} {
      lappend misplaced "$name ([pin_edge $bterm])"
    }
  }
  if {$level eq "sbuf_top_b"} {
    verdict [expr {![llength $misplaced]}] "ports 0-3 north, 4-7 south but port 7's egress bus and credit east, ring, clocks, resets and test west [lrange $misplaced 0 3]"
    set low [$die yMax]
    set high [$die yMin]
    foreach bterm $moved {
      set box [$bterm getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
    set package [read [open rtl/sbuf_pkg.sv]]
    regexp {BEAT_W\s*=\s*(\d+)} $package -> beat_width
    set expected [expr {$beat_width + 3}]
    verdict [expr {[llength $moved] == $expected && $high <= $keep_bottom}] "[llength $moved] of $expected egress and credit pins of port 7 from [format %.1f [um $low]] to [format %.1f [um $high]] um, below the keep-out from [format %.1f [um $keep_bottom]] um"
  } else {
    verdict [expr {![llength $misplaced]}] "ports 0-3 north, 4-7 south, ring, clocks, resets and test west [lrange $misplaced 0 3]"
  }

  # ROUTING
  verdict [expr {[routing_top_layer flow/top/place*.tcl] eq "M7"}] "placement routes signals up to [routing_top_layer flow/top/place*.tcl], M7 expected"
}

puts "$checks checks, $failures failed"
if {$failures} {
  exit 1
}
