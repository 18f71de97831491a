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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
