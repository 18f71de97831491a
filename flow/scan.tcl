source [file dirname [info script]]/setup.tcl

load_stage pdn

# SCAN FLOP SWAP
# Each DFFHQNxN becomes the SDFHxN of the same threshold. Both store on
# the rising edge and drive QN alone, so D, CLK and QN keep their nets.
# SI stays open until the placed flops are stitched into chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the design has no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  error "scan: [llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

global_connect
check_supply_pins
save_stage scan
