# -----------------------------------------------------------------------------
# spares.tcl : galago_tile spare clusters on a grid
# -----------------------------------------------------------------------------
source [file join $flow_dir common spares.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set spare_clock [[$block findBTerm $clock_port] getNet]
if {$spare_clock eq "NULL"} {
  error "clock port $clock_port has no net"
}

# =============================================================================
# Clusters
# =============================================================================
# Each grid cell gets one cluster at its centre. The slices are fixed by now,
# so a cluster takes the nearest free sites beside them.
lassign $spare_grid grid_columns grid_rows
set cluster 0
set spare_count 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $core_width / $grid_columns}]
    set y [expr {$core_y0 + ($row + 0.5) * $core_height / $grid_rows}]
    incr spare_count [place_spare_cluster $cluster $x $y $spare_clock]
    incr cluster
  }
}
global_connect
hold_spare_cells 0
write_spare_list [file join $stage_dir spares_placed.csv]
stage_log "spares: $cluster clusters, $spare_count cells"
