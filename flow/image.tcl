set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# PICTURE
# Tracks, rails, pin markers and fillers would hide the cells at this
# scale. Routed stages show their signal layers, earlier ones the macros
# and cells alone.
set options {}
foreach control {Tracks/Pref Tracks/Non\ Pref Nets/Power Nets/Ground Shape\ Types/Pins Misc/Instances/Pins Instances/Physical/Fill\ cell} {
  lappend options -display_option [list $control false]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $::env(IMAGE_LAYERS)}]]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
