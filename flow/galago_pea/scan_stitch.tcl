# -----------------------------------------------------------------------------
# scan_stitch.tcl : top's own scan chains stitched by location
# -----------------------------------------------------------------------------
# Sourced by place.tcl after global placement, with the database loaded.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Scan flops by clock domain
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

set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    incr tile_count
  }
}
set first_chain [expr {2 * $tile_count}]

set domains [dict create]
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
  dict lappend domains $clock [list $inst $x $y]
}

# =============================================================================
# Chain order
# =============================================================================
# A domain's flops are cut by x into one part per chain, west first, with
# equal flop counts. Each part is taken from the south in strips of
# scan_strip_height, west to east and back in turn.
set strip [expr {round($scan_strip_height * $dbu)}]

proc snake_order {flops strip} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set strip_index [expr {$y / $strip}]
    lappend keyed [list $inst $strip_index [expr {$strip_index % 2 == 0 ? $x : -$x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

set chains {}
set chain $first_chain
foreach {clock count} $scan_clock_chains {
  if {![dict exists $domains $clock]} {
    error "scan stitch: no scan flop on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set total [llength $flops]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set ordered [snake_order [lrange $flops $first $last] $strip]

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
