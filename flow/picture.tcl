# LAYOUT PICTURE
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# M8 is left out so that the cells show between the M9 straps, which are
# the supply pins of the macro.
set width 700
if {[info exists ::env(LAYOUT_IMAGE_WIDTH)]} {
  set width $::env(LAYOUT_IMAGE_WIDTH)
}
save_image -width $width -display_option {Layers/M8 false} $::env(LAYOUT_IMAGE)
