# Top layout picture from a DEF
# The die is four times as wide as a bank, so the picture is drawn at 0.25 um a pixel,
# where the standard cells of the spine still show. The placement guides are left out.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(PICTURE_LEFS)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Wires are drawn only on the layers that PICTURE_LAYERS names
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {[lsearch -exact [split $::env(PICTURE_LAYERS)] $layer] < 0} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -resolution 0.25 {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions false} \
  $::env(PICTURE_FILE)
