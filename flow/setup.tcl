set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set macros $::env(MACROS)
set_thread_count $::env(THREADS)

# ROUTER STEPS
# The clock tree, routed repair and routing checks use the router's own
# commands, which a file of hooks gives (LAYOUT_HOOKS).
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# TIMING
# Placement is timed at the slow corner, and a timing view at its own.
# From the clock tree on, CORNERS="SS FF" loads both, so that hold is
# repaired at the fast corner while setup holds at the slow one.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
} else {
  set corners SS
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}[lmap name $corners {dict get {SS slow TT typical FF fast} $name}]
}
foreach name $corners {
  set scene {}
  if {[llength $corners] > 1} {
    set scene [list -corner [dict get {SS slow TT typical FF fast} $name]]
  }
  foreach vt {R L SL} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${name}_nldm_$release.lib.gz
    }
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${name}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
  }
}

# CELL CHOICE
# Repair adds no SLVT cells while the placement meets timing without them,
# and no flip-flop that has no scan twin. From the clock tree on, a spine
# port path carries the derate of the tree as well, and SLVT cells are
# allowed (allow_slvt).
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL* DFFASR* DHL* DLL*}
set_dont_use [concat $barred_cells *_SL]

proc allow_slvt {} {
  unset_dont_use *_SL
  set_dont_use $::barred_cells
}

# REPAIR MARGINS
# Setup and hold are repaired with this much in hand from the clock tree
# on, for the step to the sign-off's own extraction.
set setup_margin 5.0
set hold_margin 8.0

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
