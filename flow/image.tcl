# ----------------------------------------------------------------------
# image.tcl  Picture of a stage's layout from its DEF
# ----------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl

read_lefs
read_def $::env(IMAGE_DEF)

# The supply meshes cover the whole die, so only cells and macros are drawn.
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.15}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
