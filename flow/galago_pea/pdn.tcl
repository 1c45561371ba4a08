# -----------------------------------------------------------------------------
# pdn.tcl : galago_pea power grid and bump feed points
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

read_liberty $tile_lib_ss
load_stage 1_floorplan ss

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Block grid
# =============================================================================
# Tile obstructions cut the M1 to M6 shapes, so rails and M5/M6 straps stay
# in the bands and channels. M7 runs over the whole block to reach the tiles'
# M6 pins, and the M8/M9 mesh carries the current from the bumps.
# The band straps are twice (M5) and 2.5 times (M6) sparser than the tile's,
# because the band cells draw little current and the buses turn on M4 and M6
# there. The tile's M6 pitch left the band with three times the overflow.
set mesh_offset [expr {$mesh_pitch / 4}]

define_pdn_grid -name block -voltage_domains CORE -pins M9
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch $mesh_pitch -offset 1.504
add_pdn_stripe -grid block -layer M7 -width 0.544 -pitch $mesh_pitch -offset $mesh_offset \
  -spacing [expr {$mesh_pitch / 2 - 0.544}]
add_pdn_stripe -grid block -layer M8 -width 1.6 -pitch $mesh_pitch -offset $mesh_offset \
  -spacing [expr {$mesh_pitch / 2 - 1.6}]
add_pdn_stripe -grid block -layer M9 -width 1.6 -pitch $mesh_pitch -offset $mesh_offset \
  -spacing [expr {$mesh_pitch / 2 - 1.6}]

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# =============================================================================
# Tile grid
# =============================================================================
# The tiles' M6 supply pins join the M7 straps that cross them.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# =============================================================================
# Bump feed points
# =============================================================================
# Pads of the two rails alternate on a checkerboard of half the rail pitch,
# centred on the die, so each rail has a pad every 50 um along x and y. The
# feed points of a pad are points on its own M9 straps under the pad.
set lattice [expr {$bump_pitch / 2}]
set half    [expr {$bump_width / 2}]
set columns [expr {int(floor(($die_width - $bump_width) / $lattice)) + 1}]
set rows    [expr {int(floor(($die_height - $bump_width) / $lattice)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $lattice) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $lattice) / 2}]

proc net_straps {net_name layer_name} {
  set straps {}
  set net [$::block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
                           [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
    }
  }
  return $straps
}

set sources {VDD {} VSS {}}
set pads    {VDD 0 VSS 0}
foreach net {VDD VSS} {
  set straps [net_straps $net M9]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set rail [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      if {$rail ne $net} {
        continue
      }
      set x [expr {$first_x + $column * $lattice}]
      set y [expr {$first_y + $row * $lattice}]
      dict incr pads $net
      set found 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {$centre < $x - $half || $centre > $x + $half} {
          continue
        }
        foreach offset [list [expr {-$half + 2}] 0 [expr {$half - 2}]] {
          set point_y [expr {$y + $offset}]
          if {$point_y < $y0 || $point_y > $y1} {
            continue
          }
          dict lappend sources $net [list M9 [format %.3f $centre] [format %.3f $point_y]]
          incr found
        }
      }
      if {$found == 0} {
        error "bump pad of $net at [format "%.1f %.1f" $x $y] has no feed point on a $net strap on M9"
      }
    }
  }
}

file mkdir $stage_dir
set channel [open [file join $stage_dir power_sources.toml] w]
puts $channel "# Bump feed points of galago_pea, written by flow/galago_pea/pdn.tcl"
foreach net {VDD VSS} {
  set points [lmap point [dict get $sources $net] {format {["%s", %s, %s]} {*}$point}]
  puts $channel "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  stage_log "$net [dict get $pads $net] bump pads, [llength $points] feed points"
}
close $channel

# =============================================================================
# Checks and results
# =============================================================================
# The kit gives M8 and M9 no resistance, which the grid analysis needs.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
