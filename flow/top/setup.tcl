source [file dirname [info script]]/../setup.tcl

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
