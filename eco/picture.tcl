# -----------------------------------------------------------------------------
# picture.tcl : ECO 2 cells and rerouted nets in the final layout
# -----------------------------------------------------------------------------
# Runs in the open OpenROAD in GUI mode, which the highlight needs, with
# QT_QPA_PLATFORM=offscreen, PICTURE_DEF, PICTURE_PNG, PICTURE_NETS (the
# changed nets), PICTURE_CELLS (the spare cells used) and TILE_ABSTRACT set.

set root_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $root_dir flow common kit.tcl]

read_kit_lefs
read_lef [file join $::env(TILE_ABSTRACT) galago_tile.lef]
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc read_names {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $names] == 0} {
    error "no name in $path"
  }
  return $names
}

# Changed nets and used cells, and the box around them
set x0 {}
foreach name [read_names $::env(PICTURE_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name not in $::env(PICTURE_DEF)"
  }
  gui::highlight_net $name 1
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
foreach name [read_names $::env(PICTURE_CELLS)] {
  gui::highlight_inst $name 0
}

# Box of the changed nets' cells, with a margin of 4 um
set margin [expr {4.0 * $dbu}]
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
               [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
puts "picture area [format {%.1f %.1f %.1f %.1f} {*}$area] um"
save_image -area $area -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
