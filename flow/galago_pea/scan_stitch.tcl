# -----------------------------------------------------------------------------
# scan_stitch.tcl : top's own scan chains stitched by clock branch
# -----------------------------------------------------------------------------
# Sourced by place.tcl after global placement, with the database loaded.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Scan flops by clock domain and clock branch
# =============================================================================
# The domain is the clock port that a flop's clock pin traces back to,
# through clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# The clock gate that drives a flop's clock pin, or NULL. The stitch runs
# before the tree is built, so a gated flop's clock pin sits on its gate's
# output net.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    incr tile_count
  }
}
set first_chain [expr {2 * $tile_count}]
set spines [spine_positions $block]

# A flop's group is the branch of the clock tree that will clock it: its
# clock gate, or for a flop without one the band part of its column, whose
# register tree the tree stage builds below one tap. A domain without clock
# gates (hclk) is one group.
set groups [dict create]
set domain_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_clock_chains $clock]} {
    error "scan stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gate [clock_gate $inst]
  if {$gate ne "NULL"} {
    set key "gate [$gate getName]"
  } elseif {$clock eq $clock_port} {
    set key "column [spine_column $spines [expr {double($x) / $dbu}]]"
  } else {
    set key "port $clock"
  }
  if {![dict exists $groups $key]} {
    dict lappend domain_groups $clock $key
  }
  dict lappend groups $key [list $inst $x $y]
}

# =============================================================================
# Chain order
# =============================================================================
# Each group's flops follow one another in a snake: strips of a whole number
# of scan_strip_height, west to east and back in turn, or south to north and
# back, whichever of the tried strip heights and directions gives the
# shortest Manhattan path. The groups of a domain follow one another west to
# east by the x of their centre, each entered from the end nearer the last
# flop of the group before. The domain's flops are then cut into its chains
# with equal counts, so that only the group at each cut is shared by two
# chains.
set strip [expr {round($scan_strip_height * $dbu)}]

proc snake_order {flops strip across} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    if {$across} {
      lassign [list $y $x] x y
    }
    set strip_index [expr {$y / $strip}]
    lappend keyed [list $flop $strip_index [expr {$strip_index % 2 == 0 ? $x : -$x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

proc path_length {flops} {
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    incr length [expr {abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
  }
  return $length
}

proc shortest_snake {flops strip} {
  set best {}
  set best_length -1
  foreach rows $::scan_strip_rows {
    foreach across {0 1} {
      set order [snake_order $flops [expr {$rows * $strip}] $across]
      set length [path_length $order]
      if {$best_length < 0 || $length < $best_length} {
        set best $order
        set best_length $length
      }
    }
  }
  return $best
}

proc centre_x {flops} {
  set sum 0
  foreach flop $flops {
    incr sum [lindex $flop 1]
  }
  return [expr {$sum / [llength $flops]}]
}

proc distance {from to} {
  return [expr {abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
}

set chains {}
set chain $first_chain
foreach {clock count} $scan_clock_chains {
  if {![dict exists $domain_groups $clock]} {
    error "scan stitch: no scan flop on $clock"
  }
  set keyed [lmap key [dict get $domain_groups $clock] {
    list $key [centre_x [dict get $groups $key]]
  }]
  set sequence {}
  foreach entry [lsort -integer -index 1 $keyed] {
    set order [shortest_snake [dict get $groups [lindex $entry 0]] $strip]
    if {[llength $sequence] > 0 &&
        [distance [lindex $sequence end] [lindex $order end]] < [distance [lindex $sequence end] [lindex $order 0]]} {
      set order [lreverse $order]
    }
    lappend sequence {*}$order
  }
  stage_log "scan stitch: $clock has [llength $keyed] clock groups for $count chains"

  set total [llength $sequence]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set ordered [lmap flop [lrange $sequence $first $last] {lindex $flop 0}]

    # A chain never ends on a synchronizer's first stage, because the
    # crossing would then reach a scan output without its second stage.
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
    lappend chains [list $chain $clock $ordered]
    incr chain
  }
}

# Group crossings and Manhattan length of each chain, from the placement
proc group_of {inst} {
  return [dict get $::group_by_name [$inst getName]]
}
set group_by_name [dict create]
dict for {key members} $groups {
  foreach flop $members {
    dict set group_by_name [[lindex $flop 0] getName] $key
  }
}
foreach entry $chains {
  lassign $entry chain clock ordered
  set crossings 0
  set length 0
  foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
    if {[group_of $from] ne [group_of $to]} {
      incr crossings
    }
    set a [$from getBBox]
    set b [$to getBBox]
    incr length [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
  }
  stage_log [format "scan stitch: chain %d has %d group crossings and %.0f um between flops" \
    $chain $crossings [expr {double($length) / $dbu}]]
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

# The RTL ties the top's scan outputs low behind port buffers. Each buffer
# is kept and its input moved to the chain's last flop, and the tie cell is
# removed once it has no load left.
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
# inverts at every flop.
set tie_nets {}
foreach entry $chains {
  lassign $entry chain clock ordered
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $ordered {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan stitch: [$flop getName] has no net on QN"
    }
  }
  set output_pin [chain_output_pin $block "scan_out\[$chain\]"]
  lappend tie_nets [[$output_pin getNet] getName]
  $output_pin disconnect
  $output_pin connect $previous
  stage_log "scan stitch: chain $chain on $clock, [llength $ordered] flops"
}
foreach name [lsort -unique $tie_nets] {
  remove_idle_tie [$block findNet $name]
}

# Chain order for the shift check, one flop a line from scan_in
set chain_file [open [file join $stage_dir scan_chains.txt] w]
foreach entry $chains {
  lassign $entry chain clock ordered
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $ordered] $clock"
  foreach flop $ordered {
    puts $chain_file "  [$flop getName]"
  }
}
close $chain_file
