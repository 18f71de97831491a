source [file dirname [info script]]/setup.tcl
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps in the spine and margins, and M7 straps
# over the whole die. The M6 straps are sparse because the read lanes run
# on M6 along the spine.
set rail_pitch 0.54
set m7_width 0.544
set m7_pitch 10.8
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays stand 34 nm apart and the rules want 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITION GRID
# Each partition's M6 supply pins take vias from the M7 straps above them.
set slice_cells {}
dict for {port inst} [partitions] {
  lappend slice_cells [[$inst getMaster] getName]
}
define_pdn_grid -name partitions -macro -cells [lsort -unique $slice_cells] -halo {2 2 2 2} \
  -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# CHECKS
# Every supply pin must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supply_pins

save_stage pdn
