source [file dirname [info script]]/setup.tcl

# PARTITION VIEWS
# The top reads the partition through its abstract and one timing view a
# corner. Each view is written in a session of its own, with no driving
# cell on the ports: several corners in one session give every view the
# slow clock to output, and a driver would count into every arc.
set ::PORT_DRIVERS 0
set ::clock_tree_built 1
load_stage final

# The routed partition is timed on its extracted wires, and the
# constraints are read again so that they follow the tree.
read_spef $build/final.spef
read_constraints

set views $build/views
file mkdir $views
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${design}_$role $views/${design}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
