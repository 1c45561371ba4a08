# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a saved stage
# -----------------------------------------------------------------------------
# Run in the open OpenROAD with QT_QPA_PLATFORM=offscreen, because the saved
# .odb files are not readable there:
#   openroad -no_init -exit flow/common/picture.tcl
# with PICTURE_DEF (a stage's DEF) and PICTURE_PNG (the picture) set.

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root_dir flow common kit.tcl]

read_kit_lefs
read_def $::env(PICTURE_DEF)

save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(PICTURE_PNG)
