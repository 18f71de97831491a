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
