set design $::env(DESIGN)
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first file sets the units (ps, fF), so the SRAM views, which are in ns, come last.
foreach vt {L R} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach view $::env(BLOCK_LIBS) {
    read_liberty $view
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the layout swaps every flip-flop for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep the names and polarity of the RTL, so that the sign-off
# check against the RTL and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# DESIGN
# Hardened partitions stay instances of their own master.
if {[info exists ::env(BLOCKS)]} {
  foreach block $::env(BLOCKS) {
    read_rtl -blackbox $block
  }
}
read_rtl -top $design {*}$::env(RTL_FILES)
# The read merge keeps its chain of OR stages along the spine.
if {$design eq "sbuf_top"} {
  set_keep_hierarchy sbuf_lane_or
}
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
# Port budgets count from the mean clock arrival at the registers, so the
# clock tree is taken as adding no latency at the ports.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out/stages

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
write_netlist $out/synth.v
