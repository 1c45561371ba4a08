# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a saved stage
# -----------------------------------------------------------------------------
# Run in the open OpenROAD with QT_QPA_PLATFORM=offscreen, because the saved
# .odb files are not readable there:
#   openroad -no_init -exit flow/common/picture.tcl
# with PICTURE_DEF (a stage's DEF) and PICTURE_PNG (the picture) set, and
# PICTURE_WIDTH in pixels where 1200 is too large.

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root_dir flow common kit.tcl]

read_kit_lefs
read_def $::env(PICTURE_DEF)

set picture_width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set picture_width $::env(PICTURE_WIDTH)
}
save_image -width $picture_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(PICTURE_PNG)
