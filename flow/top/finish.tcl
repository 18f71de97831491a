source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
# The B revision finishes its own ECO's database.
set from eco
if {[info exists ::env(FINISH_FROM)]} {
  set from $::env(FINISH_FROM)
}
load_top_stage $from

# FILL
# Fillers alone close the rows, as in the partition.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supply_pins
check_placement -verbose -report_file_name $build/final_check.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/final_grid_$net.rpt
}
set opens [wiring_faults]
if {$opens} {
  error "finish: $opens wiring faults"
}

# ROWS UNDER THE PARTITIONS
# OpenROAD's check_placement stops with an index fault on a core whose rows
# leave out whole bands, so every free row position gets a full row once the
# cells are final. The partitions cover these rows, and the B revision's ECO
# removes them before it places anything.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set row_sites [expr {[$core dx] / [$site getWidth]}]
set taken {}
foreach row [$block getRows] {
  dict set taken [[$row getBBox] yMin] 1
}
set added 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
  if {[dict exists $taken $y]} {
    continue
  }
  set index [expr {($y - [$core yMin]) / $row_height}]
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_COVER_$index $site [$core xMin] $y $orient HORIZONTAL \
    $row_sites [$site getWidth]
  incr added
}
puts "finish: $added rows added under the partitions"

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# PARASITICS AND CONSTRAINTS
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
# It is read once for each, which keeps the fast corner's hold equal to a
# session of its own.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
foreach role {slow fast} {
  read_spef -corner $role $build/final.spef
}
read_constraints
write_sdc $build/final.sdc

# REPORTS
report_design_area
report_clock_skew
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/final_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build/final_worst.rpt
