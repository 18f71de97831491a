source [file dirname [info script]]/setup.tcl

load_stage scan

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M6 -clock M2-M6
global_placement -timing_driven -density 0.6

# SCAN CHAINS BY LOCATION
# The placed scan flops are ordered along a serpentine of 10 um bands,
# bottom to top, and cut into four chains of equal length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {10 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $along [$inst getName]]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

proc driven_net {object name} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $object connect $net
  }
  return $net
}

set chain_count 4
set total [llength $flops]
set chains [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set source [driven_net [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
  set previous_flop ""
  foreach entry [lrange $flops $first $last] {
    set flop [$block findInst [lindex $entry 2]]
    [$flop findITerm SI] connect $source
    set source [driven_net [$flop findITerm QN] "[lindex $entry 2]_scan"]
    set previous_flop $flop
    puts $chains "$chain [lindex $entry 2]"
  }

  # Every SDFH stage inverts, since QN feeds the next SI. A chain of odd
  # length gets an inverter before its output, so that a pattern leaves
  # the chain as it was shifted in.
  set length [expr {$last - $first + 1}]
  if {$length % 2} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] "scan_out_inv_$chain"]
    $inverter setLocation {*}[$previous_flop getLocation]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $source
    set source [odb::dbNet_create $block "scan_out_inverted_$chain"]
    [$inverter findITerm Y] connect $source
  }

  # The RTL ties the output low; the tie cell goes and the port takes the
  # chain's last stage.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $port connect $source
  odb::dbNet_destroy $tied
  puts "scan: chain $chain has $length flip-flops"
}
close $chains
global_connect
check_supply_pins

save_stage place_global
write_verilog $build/place_global.v
