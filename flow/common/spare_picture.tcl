# -----------------------------------------------------------------------------
# spare_picture.tcl : placed layout with the spare clusters highlighted
# -----------------------------------------------------------------------------
# Runs in the open OpenROAD in GUI mode, which the highlight needs, with
# QT_QPA_PLATFORM=offscreen, PICTURE_DEF and PICTURE_PNG set, and
# TILE_ABSTRACT where the DEF holds tiles.

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root_dir flow common kit.tcl]

read_kit_lefs
if {[info exists ::env(TILE_ABSTRACT)]} {
  read_lef [file join $::env(TILE_ABSTRACT) galago_tile.lef]
}
read_def $::env(PICTURE_DEF)

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr spares
  }
}
if {$spares == 0} {
  error "no spare cell in $::env(PICTURE_DEF)"
}
puts "spare cells highlighted: $spares"

set picture_width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
  set picture_width $::env(PICTURE_WIDTH)
}
set core [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]] -width $picture_width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
