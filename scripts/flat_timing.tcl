set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set macros $::env(MACROS)
file mkdir $out

set summary [open $out/summary.txt w]
set failures 0

proc note {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

proc fail {line} {
  incr ::failures
  note "FAIL  $line"
}

proc finish {} {
  if {$::failures} {
    note "FLAT TIMING FAIL $::mode $::corner, $::failures checks"
    close $::summary
    exit 1
  }
  note "FLAT TIMING PASS $::mode $::corner"
  close $::summary
  exit 0
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Fill and tap cells have no timing and no Liberty, so they are left out.
proc without_fill {from to} {
  set source [open $from]
  set target [open $to w]
  while {[gets $source line] >= 0} {
    if {![regexp {^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
}

proc spef_nets {file} {
  set channel [open $file]
  set count [regexp -all -line {^\*D_NET } [read $channel]]
  close $channel
  return $count
}

# Returns {slack start end} of the worst path, in ps. The timer frees its
# path objects at the next search, so none is kept. A path lists its pins
# from the end back to the clock source, and starts at the last register
# clock pin on that way.
proc worst_path {selection delay} {
  set worst {}
  foreach path [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1] {
    set slack [ps [$path slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set pins [[$path path] pins]
      set start [lindex $pins end]
      foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
          set start $pin
          break
        }
      }
      set worst [list $slack [get_full_name $start] [get_full_name [$path pin]]]
    }
  }
  return $worst
}

note "flat timing, mode $mode, corner $corner"
if {$mode ni {func shift} || $corner ni {SS FF}} {
  fail "unknown mode $mode or corner $corner"
  finish
}

# INPUTS
set libraries {}
foreach vt {R L SL} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The SRAMs have a typical view only, which the constraints derate.
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $::env(SDC_FILE) {*}$libraries]
set missing 0
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
    incr missing
  }
}
if {$missing} {
  finish
}

if {[catch {

  # NETLISTS
  foreach library $libraries {
    read_liberty $library
  }
  without_fill $::env(TOP_NETLIST) $out/top.v
  without_fill $::env(SLICE_NETLIST) $out/slice.v
  read_verilog $out/top.v
  read_verilog $out/slice.v
  if {![link_design -no_black_boxes sbuf_top]} {
    error "the netlists do not link"
  }
  set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == sbuf_slice" u_slice*] {get_full_name $cell}]]
  if {[llength $partitions] != 8} {
    error "found [llength $partitions] partitions, not 8"
  }

  # PARASITICS
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(SLICE_SPEF)
  }
  set top_nets [spef_nets $::env(TOP_SPEF)]
  set slice_nets [spef_nets $::env(SLICE_SPEF)]

  # A driver without a load (a spare cell, an unused SRAM output bit) has
  # no wire to extract, so only loaded drivers must be annotated.
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set channel [open $out/annotation.rpt w]
  puts $channel $report
  close $channel
  if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "no count of partially annotated drivers in the annotation report"
  }
  set unannotated [dict create top 0]
  foreach partition $partitions {
    dict set unannotated $partition 0
  }
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
      continue
    }
    set region top
    regexp {^(u_slice\d+)/} $name -> region
    dict incr unannotated $region
  }
  set loaded_unannotated 0
  set counts {}
  dict for {region count} $unannotated {
    if {$count} {
      incr loaded_unannotated $count
      lappend counts "$region $count"
    }
  }
  if {$top_nets == 0 || $slice_nets == 0 || $loaded_unannotated || $partial} {
    fail "parasitics: $top_nets nets in the top SPEF, $slice_nets in the partition's,\
$loaded_unannotated loaded drivers unannotated ([join $counts {, }]), $partial partially annotated"
    error "timing left out on partial parasitics"
  }
  note "pass  parasitics: $top_nets nets in the top SPEF, $slice_nets in the partition's for each of [llength $partitions] instances, every loaded driver annotated"

  # CONSTRAINTS
  # The clocks are propagated through the top's tree into every partition's.
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  foreach macro $macros {
    if {![llength [get_lib_cells -quiet */$macro]]} {
      error "no Liberty cell $macro to derate"
    }
  }

  check_setup -verbose > $out/check_setup.rpt
  set channel [open $out/check_setup.rpt]
  set report [read $channel]
  close $channel
  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoints?} $report -> unconstrained
  set findings [regexp -all -line {^Warning} $report]
  if {$findings} {
    fail "constrained: $unconstrained unconstrained endpoints, $findings findings of check_setup in all"
  } else {
    note "pass  constrained: check_setup finds nothing"
  }

  # SLACK
  foreach {check delay} {setup max hold min} {
    set worst [sta::worst_slack_cmd $delay]
    set total [sta::total_negative_slack_cmd $delay]
    set line [format "%s: worst %s ps, total %s ps, %d failing endpoints" $check [ps $worst] [ps $total] \
      [sta::endpoint_violation_count $delay]]
    if {$worst < 0} {
      fail $line
    } else {
      note "pass  $line"
    }
    report_checks -path_delay $delay -group_path_count 20 -format end > $out/${check}_end.rpt
    report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${check}_paths.rpt
  }
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end

  # SPINE HOPS
  # Every hop crosses a partition's spine edge, so a hop class is the set of
  # paths through one group of the partitions' pins. The scan enable blocks
  # them in shift.
  if {$mode eq "func"} {
    set hops {
      "read lanes to top"          {spine_lane[*]}
      "read lanes to partitions"   {spine_lane_in[*]}
      "write buses to top"         {spine_wbus[*]}
      "write buses to partitions"  {spine_wbus_in[*]}
      "arrivals"                   {spine_arrival_*}
      "free banks"                 {spine_free[*]}
      "queries"                    {spine_query_*}
      "answers"                    {spine_answer0[*] spine_answer1[*]}
      "picks"                      {spine_pick_*}
      "addresses"                  {spine_addr_valid[*] spine_addr0[*] spine_addr1[*]}
      "descriptors"                {spine_desc_*}
      "read requests out"          {spine_rreq_valid spine_rreq_bank[*] spine_rreq_addr[*]}
      "read requests in"           {spine_rreq_in_*}
      "register ring"              {node_out_*}
      "core reset"                 {core_rst_sync}
    }
    note [format "%-28s %8s  %8s  %s" "spine hops" "setup ps" "hold ps" "worst setup path"]
    foreach {name patterns} $hops {
      set pins [get_pins [lmap pattern $patterns {string cat u_slice*/ $pattern}]]
      set setup [worst_path [list -through $pins] max]
      set hold [worst_path [list -through $pins] min]
      if {$setup eq "" || $hold eq ""} {
        fail "$name: no timed path through [llength $pins] partition pins"
        continue
      }
      lassign $setup setup_slack start end
      set hold_slack [lindex $hold 0]
      set line [format "%-26s %8s  %8s  %s -> %s" $name $setup_slack $hold_slack $start $end]
      if {$setup_slack < 0 || $hold_slack < 0} {
        fail $line
      } else {
        note "  $line"
      }
    }
  } else {
    note "spine hops: none timed in shift, where the scan enable blocks them"
  }

  # CLOCK ARRIVAL
  # The latency of each register is taken midway between its early and late
  # arrival, as the port budgets count it. The SRAMs are shown apart,
  # because their clocks have buffers of their own.
  foreach clock [lmap item [all_clocks] {get_name $item}] {
    set groups [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      set region top
      regexp {^(u_slice\d+)/} $name -> region
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
        set region "$region SRAMs"
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "$name has no arrival of $clock"
      }
      dict lappend groups $region [expr {($early + $late) / 2.0}]
      if {![string match *SRAMs $region]} {
        dict lappend groups all [expr {($early + $late) / 2.0}]
      }
    }
    if {![dict exists $groups top]} {
      error "$clock reaches no register of the top"
    }
    set top_mean [expr {[tcl::mathop::+ {*}[dict get $groups top]] / [llength [dict get $groups top]]}]
    note [format "%-32s %9s %8s %8s %8s %8s %12s" "clock arrival of $clock, ps" registers min mean max spread "mean - top"]
    foreach region [lsort -dictionary [dict keys $groups]] {
      set times [dict get $groups $region]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      note [format "  %-30s %9d %8.1f %8.1f %8.1f %8.1f %+12.1f" $region [llength $times] \
        $low $mean $high [expr {$high - $low}] [expr {$mean - $top_mean}]]
    }
  }
  report_clock_latency > $out/clock_latency.rpt
  foreach check {setup hold} {
    report_clock_skew -$check > $out/clock_skew_$check.rpt
    set channel [open $out/clock_skew_$check.rpt]
    set skews {}
    foreach line [split [read $channel] \n] {
      regexp {^Clock (\S+)} $line -> clock
      if {[regexp "^ *(-?\[0-9.\]+) $check skew" $line -> skew]} {
        lappend skews "$clock $skew ps"
      }
    }
    close $channel
    note "clock skew for $check: [join $skews {, }]"
  }

} message]} {
  fail "flat timing stopped: $message"
}
finish
