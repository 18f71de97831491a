source [file dirname [info script]]/setup.tcl
load_top_stage place
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# POWER
# Each partition draws its SRAMs at the specification's figures (8 x 6 mW,
# 4 x 2 mW, 4 x 3 mW) and its logic at the top's mean power per cell. Every
# net of the top toggles at 0.1 a cycle, the spine too, whose drivers are
# the partitions' pins and would else count as quiet.
set slice_cells 24000
set macro_mw [expr {8 * 6.0 + 4 * 2.0 + 4 * 3.0}]
set top_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr top_cells
  }
}
set_power_activity -global -activity 0.1
set top_w [lindex [sta::design_power [sta::cmd_scene]] 3]
set slice_w [expr {$macro_mw / 1000.0 + $top_w / $top_cells * $slice_cells}]
dict for {port inst} [partitions] {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_w
}
set total_w [expr {$top_w + 8 * $slice_w}]

# FEED POINTS
# The chip's grid feeds the block from above at each crossing of its M8
# straps with the top's M7 straps of the same net. The chip's M8 straps of
# one net stand 21.6 um apart, twice the pitch of the top's M7 straps. The
# drop counts against the typical supply, as the sign-off does.
set supply 0.70
set chip_pitch 21.6
set die [$block getDieArea]
set report [open $build/ir_report.txt w]
puts $report [format "power: %.0f mW in all, %.1f mW a partition, %.1f mW in %d top cells" \
  [expr {1000 * $total_w}] [expr {1000 * $slice_w}] [expr {1000 * $top_w}] $top_cells]
puts $report "feed points on M7 every $chip_pitch um along each strap of the net"
set toml [open $build/ir_sources.toml w]
puts $toml {[power]}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources [open $build/ir_sources_$net.csv w]
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set y_from [expr {[$wire yMin] / double($dbu)}]
      set y_to [expr {[$wire yMax] / double($dbu)}]
      for {set y [expr {ceil($y_from / $chip_pitch) * $chip_pitch}]} {$y < $y_to} {set y [expr {$y + $chip_pitch}]} {
        puts $sources [format "%.3f, %.3f, 0.5, %.3f" $x $y $volts]
        lappend points [format {["M7", %.3f, %.3f]} $x $y]
      }
    }
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $build/ir_sources_$net.csv -voltage_file $build/ir_$net.csv
  set worst 0.0
  set voltages [open $build/ir_$net.csv r]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set value [lindex [split $line ,] end]
    set drop [expr {abs($value - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $voltages
  puts $toml "sources.$net = \[[join $points {, }]\]"
  puts $report [format "%s: %d feed points, worst drop %.2f mV, %.2f%% of %.2f V" $net [llength $points] \
    [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
}
close $report
close $toml
