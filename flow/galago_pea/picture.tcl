# -----------------------------------------------------------------------------
# picture.tcl : galago_pea layout picture from a stage's DEF
# -----------------------------------------------------------------------------
# Runs in the open OpenROAD with QT_QPA_PLATFORM=offscreen, PICTURE_DEF,
# PICTURE_PNG and TILE_ABSTRACT set. The tile's LEF is read before the DEF.

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root_dir flow common kit.tcl]

read_kit_lefs
read_lef [file join $::env(TILE_ABSTRACT) galago_tile.lef]
read_def $::env(PICTURE_DEF)

save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(PICTURE_PNG)
