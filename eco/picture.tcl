# -----------------------------------------------------------------------------
# picture.tcl : region of the ECO's new cells in the final layout
# -----------------------------------------------------------------------------
# Runs in the open OpenROAD with QT_QPA_PLATFORM=offscreen, PICTURE_DEF,
# PICTURE_PNG, PICTURE_START (the 1.2 final DEF) and TILE_ABSTRACT set, in
# GUI mode, which the highlight needs. Cells that the start lacks are
# highlighted.

set root_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $root_dir flow common kit.tcl]

# Cell names of the start
set start_cells [dict create]
set channel [open $::env(PICTURE_START)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set start_cells $name 1
  }
}
close $channel

read_kit_lefs
read_lef [file join $::env(TILE_ABSTRACT) galago_tile.lef]
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  error "no cell added against $::env(PICTURE_START)"
}

# Box of the middle 96% of the added cells in each direction, with a
# margin, so that a few repair buffers far out do not shrink the picture
set xs {}
set ys {}
foreach inst $added {
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low  [expr {int(0.02 * [llength $xs])}]
set high [expr {int(0.98 * [llength $xs])}]
set margin [expr {8.0 * $dbu}]
set area [list [expr {([lindex $xs $low] - $margin) / $dbu}] [expr {([lindex $ys $low] - $margin) / $dbu}] \
               [expr {([lindex $xs $high] + $margin) / $dbu}] [expr {([lindex $ys $high] + $margin) / $dbu}]]
puts "added cells [llength $added] in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

foreach inst $added {
  gui::highlight_inst [$inst getName] 0
}
save_image -area $area -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(PICTURE_PNG)
