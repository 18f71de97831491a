set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set macros $::env(MACROS)
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# TIMING
# Placement is timed at the slow corner; a timing view takes its own.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {R L SL} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# CELL CHOICE
# Repair adds no SLVT cells while the placement meets timing without them,
# and no flip-flop that has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL ICG* DFFHQx4* DFFL* SDFL* DFFASR* DHL* DLL*}

# CONSTRAINTS
# An SDC name that matches nothing stops the stage, pattern by pattern.
proc read_constraints {} {
  set strict {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $strict {
    rename $command ::loose_$command
    proc $command {args} [string map [list @ $command] {
      set found [::loose_@ {*}$args]
      if {"-quiet" ni $args && "-of_objects" ni $args} {
        foreach pattern [lindex $args end] {
          if {![llength [::loose_@ {*}[lrange $args 0 end-1] [list $pattern]]]} {
            error "constraints: @ $pattern matches nothing"
          }
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach command $strict {
    rename $command {}
    rename ::loose_$command $command
  }
  if {$failed} {
    error $message
  }
  source $::platform/setRC.tcl
}

# STAGE CHECKPOINTS
proc load_stage {stage} {
  read_db $::build/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

# SUPPLY CHECK
proc check_supply_pins {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are not connected, such as [lrange $unconnected 0 4]"
  }
}
