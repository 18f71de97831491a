# Counts the threshold flavours of a level's standard cells and fails above the SLVT limit.
# Environment: DEF, PLATFORM_DIR, and BLOCK_LEF for a level that holds partitions.

set limit 32.0                    ;# percent of the level's cells
set platform $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

# COUNT
# Taps, fill and decap cells carry no logic and are left out.
set counts [dict create R 0 L 0 SL 0]
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend other $name
  }
}
if {[llength $other]} {
  puts "FAIL  [llength $other] standard cells of no known threshold, such as [lrange [lsort -unique $other] 0 4]"
  exit 1
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL  no standard cells in $::env(DEF)"
  exit 1
}
foreach vt {R L SL} {
  puts [format "%-2s  %7d cells  %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL  SLVT share %.1f%% of %d cells is above %.0f%%" $share $total $limit]
  exit 1
}
puts [format "pass  SLVT share %.1f%% of %d cells is within %.0f%%" $share $total $limit]
