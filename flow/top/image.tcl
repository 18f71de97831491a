set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_VIEWS)/sbuf_slice.lef
read_def $::env(DEF)

# PICTURE
# Pins and tracks would hide the partitions at this scale. The die view
# shows the supply straps of the layers asked for, the east view only cells.
set options {}
foreach control {Tracks/Pref Tracks/Non\ Pref Misc/Instances/Pins Shape\ Types/Pins} {
  lappend options -display_option [list $control false]
}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control [expr {$::env(IMAGE_VIEW) eq "die"}]]
}
lappend options -display_option {Blockages/Placement true}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $::env(IMAGE_LAYERS)}]]
}

# The east view shows the spine's east end with the keep-out and the
# reserve, where cells are large enough to be seen.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {$::env(IMAGE_VIEW) eq "east"} {
  set x1 [expr {[$die xMax] / double($dbu)}]
  set y_middle [expr {[$die yMax] / 2.0 / $dbu}]
  lappend options -area [list [expr {$x1 - 200}] [expr {$y_middle - 90}] $x1 [expr {$y_middle + 90}]]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
