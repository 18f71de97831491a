source [file dirname [info script]]/setup.tcl

# TOP VIEWS
# The chip reads the top through its abstract and one timing view a corner,
# written as the partition's are: a session for each corner, because with
# several loaded every view gets the slow clock to output, and no driving
# cell on the ports, which would count into every arc.
set ::PORT_DRIVERS 0
set ::clock_tree_built 1
load_stage final

# The partitions are timed by their views of the same corner, the top's
# own wires by its extraction.
read_spef $build/final.spef
read_constraints

set views $build/views
file mkdir $views
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${design}_$role $views/${design}_$role.lib

# ABSTRACT
# The keep-out belongs to the chip, which places its monitor there, and the
# chip's grid meets the top's M7 straps from M8. The keep-out's blockages
# reach M9, and the abstract would close every layer that holds a shape
# over the whole die, so they are taken out of this session first, and the
# keep-out is cut out of each layer's cover afterwards.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set keep_out [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1
  set file [open $views/$design.lef]
  set lines {}
  set cover 0
  foreach line [split [string trimright [read $file] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set cover 1
    } elseif {$cover && [regexp {^\s*END\s*$} $line]} {
      set cover 0
    }
    if {!$cover || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        || $x1 <= $keep_x0 || $x0 >= $keep_x1 || $y1 <= $keep_y0 || $y0 >= $keep_y1} {
      lappend lines $line
      continue
    }
    set pieces [list $x0 $y0 $keep_x0 $y1  $keep_x1 $y0 $x1 $y1 \
      [expr {max($x0, $keep_x0)}] $y0 [expr {min($x1, $keep_x1)}] $keep_y0 \
      [expr {max($x0, $keep_x0)}] $keep_y1 [expr {min($x1, $keep_x1)}] $y1]
    foreach {left bottom right top} $pieces {
      if {$right > $left && $top > $bottom} {
        lappend lines [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $left $bottom $right $top]
      }
    }
  }
  close $file
  set file [open $views/$design.lef w]
  puts $file [join $lines \n]
  close $file
}
