# -----------------------------------------------------------------------------
# spares.tcl : galago_pea spare clusters in the south and west bands
# -----------------------------------------------------------------------------
source [file join $flow_dir common spares.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# =============================================================================
# Bands
# =============================================================================
# The south band ends below the tile array's halo, and the west band ends at
# the channel west of column 0.
set tile_x0 {}
set tile_y0 {}
set tile_lefts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  lassign [$inst getOrigin] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set tile_x0 [expr {$tile_x0 eq "" ? $x : min($tile_x0, $x)}]
  set tile_y0 [expr {$tile_y0 eq "" ? $y : min($tile_y0, $y)}]
  set tile_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  lappend tile_lefts $x
}
set tile_lefts  [lsort -real -unique $tile_lefts]
set channel_x   [expr {[lindex $tile_lefts 1] - [lindex $tile_lefts 0] - $tile_width}]
set south_top   [expr {$tile_y0 - $tile_halo}]
set west_right  [expr {$tile_x0 - $channel_x}]

# =============================================================================
# Clock of each cluster
# =============================================================================
# Clock port behind a register's clock pin, through at most one clock gate
proc spare_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Centre of each clock's own registers
set clock_sums [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_c* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm $spare_clock_pin]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set clock [spare_clock_port $clock_pin]
  if {$clock eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [expr {[dict exists $clock_sums $clock] ? [dict get $clock_sums $clock] : {0 0 0}}] count sum_x sum_y
  dict set clock_sums $clock [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
dict for {clock sums} $clock_sums {
  lassign $sums count sum_x sum_y
  stage_log [format "spares: %d own registers on %s, centre %.1f %.1f um" $count $clock \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# =============================================================================
# Clusters
# =============================================================================
set sites {}
set south_y [expr {($core_y0 + $south_top) / 2}]
for {set index 0} {$index < $spare_south_clusters} {incr index} {
  lappend sites [list [expr {$core_x0 + ($index + 0.5) * ($core_x1 - $core_x0) / $spare_south_clusters}] $south_y]
}
set west_x [expr {($core_x0 + $west_right) / 2}]
for {set index 0} {$index < $spare_west_clusters} {incr index} {
  lappend sites [list $west_x [expr {$south_top + ($index + 0.5) * ($core_y1 - $south_top) / $spare_west_clusters}]]
}

# The fabric clock's registers are few and sit together beside the AHB-Lite
# pins, so the cluster nearest their centre takes that clock and every
# other cluster the compute clock.
set clocks [lrepeat [llength $sites] $spare_main_clock]
foreach clock $spare_minor_clocks {
  if {![dict exists $clock_sums $clock]} {
    error "spares: no own register on $clock"
  }
  lassign [dict get $clock_sums $clock] count sum_x sum_y
  set centre_x [expr {$sum_x / $count / $dbu}]
  set centre_y [expr {$sum_y / $count / $dbu}]
  set nearest {}
  set index 0
  foreach site $sites {
    lassign $site x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {[lindex $clocks $index] eq $spare_main_clock && ($nearest eq "" || $distance < [lindex $nearest 1])} {
      set nearest [list $index $distance]
    }
    incr index
  }
  lset clocks [lindex $nearest 0] $clock
}

set cluster 0
set spare_count 0
foreach site $sites clock $clocks {
  lassign $site x y
  set clock_net [[$block findBTerm $clock] getNet]
  incr spare_count [place_spare_cluster $cluster $x $y $clock_net]
  stage_log [format "spares: cluster %d near %.1f %.1f um on %s" $cluster $x $y $clock]
  incr cluster
}
global_connect
hold_spare_cells 0
write_spare_list [file join $stage_dir spares_placed.csv]
stage_log "spares: $cluster clusters, $spare_count cells"
