# -----------------------------------------------------------------------------
# floorplan.tcl : galago_pea outline, tile array, bands and pins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

# =============================================================================
# Design
# =============================================================================
read_kit_lefs
read_lef $tile_lef
read_kit_liberty ss
read_liberty $tile_lib_ss
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
set_kit_parasitics

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# =============================================================================
# Outline and rows
# =============================================================================
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $kit_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

foreach {side length} [list width $die_width height $die_height] {
  foreach {grid name} [list $site_width site $row_height row $mesh_pitch mesh] {
    if {abs($length / $grid - round($length / $grid)) > 1e-6} {
      error "die $side $length um is not a whole number of ${name}s ($grid um)"
    }
  }
}

set core_margin [expr {4 * $row_height}]
initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [kit_file openRoad make_tracks.tcl]

# =============================================================================
# Tile array
# =============================================================================
# Tile origins sit on a common multiple of the track pitches of M3 to M7 in
# each direction, so every tile pin lies on a track of the top.
proc pitch_grid {direction} {
  set grid_nm 1
  foreach name {M3 M4 M5 M6 M7} {
    set layer [$::tech findLayer $name]
    if {[$layer getDirection] ne $direction} {
      continue
    }
    set pitch_nm [expr {round(1000.0 * [$layer getPitch] / $::dbu)}]
    set a $grid_nm
    set b $pitch_nm
    while {$b != 0} {
      set t [expr {$a % $b}]
      set a $b
      set b $t
    }
    set grid_nm [expr {$grid_nm / $a * $pitch_nm}]
  }
  return [expr {$grid_nm / 1000.0}]
}
set grid_x [pitch_grid VERTICAL]
set grid_y [pitch_grid HORIZONTAL]

# Tiles of the netlist, by generate index
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "tile instance [$inst getName] has no g_tile index"
  }
  dict set tiles $index $inst
}
set tile_count [dict size $tiles]
if {$tile_count < 6 || $tile_count > 12} {
  error "found $tile_count tiles, expected 6 to 12"
}
if {[tcl::mathfunc::max {*}[dict keys $tiles]] != $tile_count - 1} {
  error "tile indices [lsort -integer [dict keys $tiles]] are not 0 to [expr {$tile_count - 1}]"
}
set tile_rows [expr {($tile_count + $tile_columns - 1) / $tile_columns}]

set tile_lib_master [[ord::get_db] findMaster $tile_master]
set tile_width  [expr {double([$tile_lib_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_lib_master getHeight]) / $dbu}]

set pitch_x   [snap_down [expr {$tile_width + $channel_max}] $grid_x]
set pitch_y   [snap_down [expr {$tile_height + $channel_max}] $grid_y]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]

# A channel runs west of every column, column 0 included, next to the west band.
set array_x [snap_up [expr {$west_band_width + $channel_x}] $grid_x]
set array_height [expr {($tile_rows - 1) * $pitch_y + $tile_height}]
set array_y [snap_down [expr {$die_height - $core_margin - $tile_halo - $array_height}] $grid_y]
set array_east  [expr {$array_x + ($tile_columns - 1) * $pitch_x + $tile_width}]
set array_north [expr {$array_y + $array_height}]
if {$array_east + $tile_halo > $die_width - $core_margin || $array_y < $south_band_height} {
  error [format "tile array from %.3f %.3f to %.3f %.3f um leaves no %.1f um south band in the die" \
    $array_x $array_y $array_east $array_north $south_band_height]
}

stage_log [format "tile %.3f x %.3f um, channels %.3f um (x) %.3f um (y)" \
  $tile_width $tile_height $channel_x $channel_y]
stage_log [format "array origin %.3f %.3f um, east edge %.3f, north edge %.3f" \
  $array_x $array_y $array_east $array_north]
stage_log [format "die %.1f x %.1f um (%.2f:1), %d tiles in %d rows, south band %.3f um, west band %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_count $tile_rows \
  [expr {$array_y - $tile_halo}] [expr {$array_x - $channel_x}]]

foreach index [lsort -integer [dict keys $tiles]] {
  set inst   [dict get $tiles $index]
  set row    [expr {$index / $tile_columns}]
  set column [expr {$index % $tile_columns}]
  set x [expr {$array_x + $column * $pitch_x}]
  set y [expr {$array_y + $row * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Column extents, used by the pins and the band blockages below
proc column_span {column} {
  set left [expr {$::array_x + $column * $::pitch_x}]
  return [list $left [expr {$left + $::tile_width}]]
}

# =============================================================================
# Rows, taps and keep-outs
# =============================================================================
# The strips north and east of the array are left without rows, so they get
# neither taps nor cells. The channels between columns keep theirs, because
# repair needs repeaters there for the buses to rows 1 and 2.
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo

set closed_areas [list \
  [list $core_margin [expr {$array_north + $tile_halo}] [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  [list [expr {$array_east + $tile_halo}] $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $closed_areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= [um $x0] && [$box yMin] >= [um $y0] && [$box xMax] <= [um $x1] && [$box yMax] <= [um $y1]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# Empty slots of the last row get no rows either. The channel west of the
# first empty slot keeps its rows for the spine and repeaters.
set last_row    [expr {$tile_rows - 1}]
set first_empty [expr {$tile_count - $last_row * $tile_columns}]
if {$first_empty < $tile_columns} {
  lassign [column_span $first_empty] empty_left
  set empty_bottom [expr {$array_y + $last_row * $pitch_y - $tile_halo}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [um $empty_bottom] || [$box xMax] <= [um $empty_left]} {
      continue
    }
    if {[$box xMin] >= [um $empty_left]} {
      odb::dbRow_destroy $row
      continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set sites   [expr {([um $empty_left] - [$box xMin]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
  }
  stage_log [format "empty slots from column %d of row %d, no rows east of %.3f um above %.3f um" \
    $first_empty $last_row $empty_left $empty_bottom]
}

tapcell -distance $tap_distance -tapcell_master $kit_tap_master \
  -endcap_master $kit_tap_master \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# The top's own cells go to the south and west bands. The channels stay open
# to repeaters, which repair places later, so they get soft blockages.
set channel_bottom [expr {$array_y - $tile_halo}]
for {set row 1} {$row < $tile_rows} {incr row} {
  set y0 [expr {$array_y + $row * $pitch_y - $channel_y}]
  create_blockage -soft -region [list [expr {$array_x - $channel_x}] $y0 $array_east [expr {$y0 + $channel_y}]]
}
for {set column 1} {$column < $tile_columns} {incr column} {
  lassign [column_span $column] left
  create_blockage -soft -region [list [expr {$left - $channel_x}] $channel_bottom $left $array_north]
}

# =============================================================================
# Pins
# =============================================================================
# Lanes of a column, west to east by tile index
proc lane_ports {column} {
  set ports {}
  for {set index $column} {$index < $::tile_count} {incr index $::tile_columns} {
    lappend ports "act_valid\[$index\]" "act_ready\[$index\]"
    for {set bit 0} {$bit < $::lane_width} {incr bit} {
      lappend ports "act_data\[[expr {$index * $::lane_width + $bit}]\]"
    }
  }
  return $ports
}

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# South edge, west to east: column 0 and 1 lanes, weight port, drain, column 2
# and 3 lanes. The weight port and the drain share the span between the
# middles of columns 1 and 2, under the drain merge.
lassign [column_span 0] column0_left column0_right
lassign [column_span 1] column1_left column1_right
lassign [column_span 2] column2_left column2_right
lassign [column_span 3] column3_left column3_right
set column1_middle [expr {($column1_left + $column1_right) / 2}]
set column2_middle [expr {($column2_left + $column2_right) / 2}]
set weight_right   [expr {$column1_middle + 0.3 * ($column2_middle - $column1_middle)}]

set south_groups [list \
  [lane_ports 0]               $column0_left   $column0_right \
  [lane_ports 1]               $column1_left   $column1_middle \
  [port_names $weight_ports]   $column1_middle $weight_right \
  [port_names $drain_ports]    $weight_right   $column2_middle \
  [lane_ports 2]               $column2_middle $column2_right \
  [lane_ports 3]               $column3_left   $column3_right]
foreach {ports left right} $south_groups {
  set_io_pin_constraint -pin_names $ports \
    -region [format "bottom:%.3f-%.3f" [expr {$left + 0.5}] [expr {$right - 0.5}]]
}

# Scan ports of the tile chains, on the edge nearest the tile's own scan
# pins, which lie on its west edge. Tiles of the top row take the north edge
# above the channel west of their column, and the others the south edge
# below it. Column 0 below the top row keeps the west edge. The tile's
# scan_out leaves it 500 ps after clk, so a chain port across the die misses
# the port budget.
set chain_ports {}
for {set index 0} {$index < $tile_count} {incr index} {
  set row    [expr {$index / $tile_columns}]
  set column [expr {$index % $tile_columns}]
  if {$column == 0 && $row < $tile_rows - 1} {
    continue
  }
  lassign [column_span $column] left
  set edge  [expr {$row == $tile_rows - 1 ? "top" : "bottom"}]
  set ports [list "scan_in\[[expr {2 * $index}]\]" "scan_in\[[expr {2 * $index + 1}]\]" \
                  "scan_out\[[expr {2 * $index}]\]" "scan_out\[[expr {2 * $index + 1}]\]"]
  set_io_pin_constraint -pin_names $ports \
    -region [format "%s:%.3f-%.3f" $edge [expr {$left - $channel_x + 1.0}] [expr {$left - 1.0}]]
  lappend chain_ports {*}$ports
}

# West edge, from the south-west corner: reset and scan, then AHB-Lite and irq
set west_control {}
foreach port [port_names $control_ports] {
  if {$port ni $chain_ports} {
    lappend west_control $port
  }
}
set_io_pin_constraint -pin_names $west_control \
  -region [format "left:%.3f-%.3f" {*}$control_pin_span]
set_io_pin_constraint -pin_names [port_names $ahb_ports] \
  -region [format "left:%.3f-%.3f" {*}$ahb_pin_span]

# Clock pin in the south-west corner
place_pin -pin_name $clock_port -layer M4 -location [list 0 [expr {$core_margin / 2}]] \
  -force_to_die_boundary

place_pins -hor_layers $pin_layers_vertical_edge -ver_layers $pin_layers_horizontal_edge \
  -corner_avoidance 0.5 -min_distance 2 -min_distance_in_tracks

# A speed grade takes the pins of the 1.2 GHz layout, so that both macros
# share one abstract
if {$pin_reference_def ne {}} {
  source [file join $flow_dir common pins.tcl]
  stage_log "pins: [copy_pins_from_def $pin_reference_def] copied from $pin_reference_def"
}

# =============================================================================
# Checks and results
# =============================================================================
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}

report_stage_area 1_floorplan
save_stage 1_floorplan
