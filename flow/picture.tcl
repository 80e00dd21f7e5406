# LAYOUT PICTURE
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The M8 and M9 straps, a pair every 8.64 um, would hide everything below
# them, so the picture leaves both layers out.
set width 700
if {[info exists ::env(LAYOUT_IMAGE_WIDTH)]} {
  set width $::env(LAYOUT_IMAGE_WIDTH)
}
save_image -width $width -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(LAYOUT_IMAGE)
