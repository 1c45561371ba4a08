# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# -----------------------------------------------------------------------------
# Sourced by place.tcl between global placement and design repair, with the
# database loaded.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Scan flops by clock branch and location
# =============================================================================
# Flops behind one clock gate are kept together on a chain. Their clock
# arrivals differ by a few picoseconds, while neighbours on different gated
# branches differ by up to 20 ps, so most SI links then meet hold without a
# buffer. Flops on the free clock form one group each.
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set driver [clock_driver $inst]
  set key [expr {$driver eq "" ? "free:[$inst getName]" : $driver}]
  dict lappend groups $key [list $inst $x $y]
  incr flop_count
}
if {$flop_count < $scan_chains} {
  error "scan stitch: $flop_count scan flops for $scan_chains chains"
}

set units {}
set gated 0
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set count [llength $members]
  lappend units [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}] [llength $units]]
  if {![string match free:* $key]} {
    incr gated
  }
}
stage_log "scan stitch: $flop_count flops, [dict size $groups] clock groups, $gated behind gates"

# =============================================================================
# Chain order
# =============================================================================
# Groups are cut by height into one band per chain, chain 0 at the south,
# with equal flop counts. Each chain starts at the band's edge nearest the
# middle of the tile, where the scan pins are, and snakes away from it in
# strips of scan_strip_height. Flops within a group follow the same order.
set strip [expr {round($scan_strip_height * $dbu)}]

proc snake_key {x y origin toward_south strip} {
  if {$toward_south} {
    set strip_index [expr {($origin - $y) / $strip}]
  } else {
    set strip_index [expr {($y - $origin) / $strip}]
  }
  return [list $strip_index [expr {$strip_index % 2 == 0 ? $x : -$x}]]
}

proc snake_sort {items origin toward_south strip} {
  set keyed [lmap item $items {
    concat [list $item] [snake_key [lindex $item 1] [lindex $item 2] $origin $toward_south $strip]
  }]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# Flops from south to north, each group at its centroid, then cut by count
set by_height {}
foreach unit [lsort -integer -index 2 $units] {
  foreach flop [lindex $unit 0] {
    lappend by_height [list $flop $unit]
  }
}

set chain_orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set members [lrange $by_height $first $last]
  set toward_south [expr {$chain < $scan_chains / 2}]
  if {$toward_south} {
    set origin [lindex $members end 1 2]
  } else {
    set origin [lindex $members 0 1 2]
  }

  # Each unit keeps only its flops that fell into this chain
  set chain_units [dict create]
  set centres [dict create]
  foreach member $members {
    lassign $member flop unit
    dict lappend chain_units [lindex $unit 3] $flop
    dict set centres [lindex $unit 3] [lrange $unit 1 2]
  }
  set placed_units [lmap {id flops} $chain_units {
    concat [list $flops] [dict get $centres $id]
  }]

  set ordered {}
  foreach unit [snake_sort $placed_units $origin $toward_south $strip] {
    foreach flop [snake_sort [lindex $unit 0] $origin $toward_south $strip] {
      lappend ordered [lindex $flop 0]
    }
  }

  # A chain never ends on a synchronizer's first stage, because the crossing
  # would then reach a scan output without its second stage.
  set tail [expr {[llength $ordered] - 1}]
  while {$tail > 0 && [string match $sync_first_stage [[lindex $ordered $tail] getName]]} {
    incr tail -1
  }
  if {$tail != [llength $ordered] - 1} {
    set moved [lindex $ordered $tail]
    set ordered [concat [lrange $ordered 0 [expr {$tail - 1}]] \
                        [lrange $ordered [expr {$tail + 1}] end] [list $moved]]
  }
  if {[string match $sync_first_stage [[lindex $ordered end] getName]]} {
    error "scan stitch: chain $chain can only end on a synchronizer's first stage"
  }
  lappend chain_orders $ordered
}

# =============================================================================
# Chain ports
# =============================================================================
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low behind a port buffer. The buffer is kept
# and its input moved to the chain's last flop, and a tie cell left without
# loads is removed.
proc chain_output_pin {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      error "scan stitch: $name is driven by $master, not a buffer"
    }
    return [$driver findITerm A]
  }
  error "scan stitch: $name has no driver"
}

proc remove_idle_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# =============================================================================
# Stitching
# =============================================================================
# SDFH has QN alone, so each SI takes the previous flop's QN and the chain
# inverts at every flop. The shift check counts the inversions.
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop [lindex $chain_orders $chain] {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan stitch: [$flop getName] has no net on QN"
    }
  }
  set output_pin [chain_output_pin $block "scan_out\[$chain\]"]
  set tie_net [$output_pin getNet]
  $output_pin disconnect
  $output_pin connect $previous
  remove_idle_tie $tie_net
  lappend chain_lengths [llength [lindex $chain_orders $chain]]
}
stage_log "scan stitch: $scan_chains chains of [join $chain_lengths { and }] flops"

# Chain order for the shift check, one flop a line from scan_in
set chain_file [open [file join $stage_dir scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [lindex $chain_lengths $chain]"
  foreach flop [lindex $chain_orders $chain] {
    puts $chain_file "  [$flop getName]"
  }
}
close $chain_file
