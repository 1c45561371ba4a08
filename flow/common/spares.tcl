# -----------------------------------------------------------------------------
# spares.tcl : spare cell clusters, tied and fixed
# -----------------------------------------------------------------------------
# place_spare_cluster INDEX X Y CLOCK_NET   one cluster near X Y (um)
# spare_cells                               every spare instance
# hold_spare_cells                          dont_touch on the spare gates and ties
# write_spare_list FILE                     clusters, places and cells

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# =============================================================================
# Free sites
# =============================================================================
# Rows sorted from the south, each with its free spans in dbu. Fixed and firm
# cells (taps, scripted slices, tiles, earlier clusters) and every placement
# blockage, the soft ones over the top's channels included, take their spans
# out. Cells placed by global placement do not, because legalization moves
# them off the cluster afterwards.
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set segments [dict create]
  set orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }

  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set taken [dict create]
  set first_y [lindex [lsort -integer [dict keys $segments]] 0]
  foreach box $boxes {
    set row_y [expr {$first_y + (([$box yMin] - $first_y) / $height) * $height}]
    for {} {$row_y < [$box yMax]} {incr row_y $height} {
      dict lappend taken $row_y [list [$box xMin] [$box xMax]]
    }
  }

  set result {}
  foreach row_y [lsort -integer [dict keys $segments]] {
    set spans [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
    set free {}
    foreach segment [lsort -integer -index 0 [dict get $segments $row_y]] {
      lassign $segment x0 x1
      set start $x0
      foreach span $spans {
        lassign $span a b
        if {$b <= $start || $a >= $x1} {
          continue
        }
        if {$a > $start} {
          lappend free [list $start $a]
        }
        set start [expr {max($start, $b)}]
      }
      if {$start < $x1} {
        lappend free [list $start $x1]
      }
    }
    lappend result [list $row_y [dict get $orients $row_y] $free]
  }
  return $result
}

# Left edges at which a span of WIDTH fits in the free spans, as ranges
proc spare_fits {free width} {
  set ranges {}
  foreach span $free {
    lassign $span a b
    if {$b - $a >= $width} {
      lappend ranges [list $a [expr {$b - $width}]]
    }
  }
  return $ranges
}

proc spare_intersect {first second} {
  set result {}
  set i 0
  set j 0
  while {$i < [llength $first] && $j < [llength $second]} {
    lassign [lindex $first $i] a0 a1
    lassign [lindex $second $j] b0 b1
    set low  [expr {max($a0, $b0)}]
    set high [expr {min($a1, $b1)}]
    if {$low <= $high} {
      lappend result [list $low $high]
    }
    if {$a1 < $b1} {
      incr i
    } else {
      incr j
    }
  }
  return $result
}

# =============================================================================
# One cluster
# =============================================================================
# Cells go in a sequence of tie groups: each tie cell is followed by the
# cells whose inputs it holds, at most spare_tie_fanout pins. A tie net is
# named apart from its cell (spare_cNN_lowK), because netlist readers refuse
# a net and a cell of one name. The sequence
# is cut into spare_cluster_rows rows of about equal width, and the cluster
# takes the nearest place where its whole bounding box is free, so that no
# fixed cell stands inside it.
proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc place_spare_cluster {index x y clock_net} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format "spare_c%02d_" $index]

  # Cells and their tie groups
  set tie_master [$db findMaster $::spare_tie_cell]
  if {$tie_master eq "NULL"} {
    error "spare tie cell $::spare_tie_cell not in the libraries"
  }
  set sequence {}
  set group {}
  set group_pins 0
  set groups {}
  set counts [dict create]
  foreach {cell count} $::spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cell $cell not in the libraries"
    }
    regexp {^([A-Z0-9]+?)x} $cell -> kind
    for {set copy 0} {$copy < $count} {incr copy} {
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$number + 1}]
      set name "$prefix[string tolower $kind]$number"
      set inst [odb::dbInst_create $block $master $name]
      set tied {}
      foreach pin [spare_input_pins $master] {
        if {$pin ne $::spare_clock_pin || ![$master isSequential]} {
          lappend tied $pin
        }
      }
      if {$group_pins + [llength $tied] > $::spare_tie_fanout} {
        lappend groups [list $group]
        set group {}
        set group_pins 0
      }
      lappend group [list $inst $tied]
      incr group_pins [llength $tied]
      if {[$master isSequential]} {
        [$inst findITerm $::spare_clock_pin] connect $clock_net
      }
    }
  }
  lappend groups [list $group]

  set tie_number 0
  foreach entry $groups {
    set members [lindex $entry 0]
    set tie [odb::dbInst_create $block $tie_master "${prefix}tie$tie_number"]
    set net [odb::dbNet_create $block "${prefix}low$tie_number"]
    $net setSigType SIGNAL
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $net
      }
    }
    lappend sequence $tie
    foreach member $members {
      lassign $member inst pins
      foreach pin $pins {
        [$inst findITerm $pin] connect $net
      }
      lappend sequence $inst
    }
    incr tie_number
  }

  # Rows of about equal width
  set total 0
  foreach inst $sequence {
    incr total [[$inst getMaster] getWidth]
  }
  set target [expr {double($total) / $::spare_cluster_rows}]
  set lines {}
  set line {}
  set width 0
  foreach inst $sequence {
    set cell_width [[$inst getMaster] getWidth]
    if {[llength $line] > 0 && $width + $cell_width / 2.0 > $target && [llength $lines] < $::spare_cluster_rows - 1} {
      lappend lines [list $width $line]
      set line {}
      set width 0
    }
    lappend line $inst
    incr width $cell_width
  }
  lappend lines [list $width $line]

  # Nearest place where every row fits
  set rows [spare_free_rows]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core_x [[[ord::get_db_block] getCoreArea] xMin]
  set want_x [spare_dbu $x]
  set want_y [spare_dbu $y]
  set height [expr {[llength $lines] * $row_height}]
  set widest [lindex [lsort -integer -decreasing [lmap line $lines {lindex $line 0}]] 0]
  set best {}
  set best_cost {}
  for {set first 0} {$first + [llength $lines] <= [llength $rows]} {incr first} {
    set bottom [lindex $rows $first 0]
    set last [lindex $rows [expr {$first + [llength $lines] - 1}] 0]
    if {$last - $bottom != ([llength $lines] - 1) * $row_height} {
      continue
    }
    set row_cost [expr {abs($bottom + $height / 2 - $want_y)}]
    if {$best_cost ne "" && $row_cost >= $best_cost} {
      continue
    }
    set ranges {{-1000000000 1000000000}}
    for {set line_index 0} {$line_index < [llength $lines]} {incr line_index} {
      set free [lindex $rows [expr {$first + $line_index}] 2]
      set ranges [spare_intersect $ranges [spare_fits $free $widest]]
    }
    set left_want [expr {$want_x - $widest / 2}]
    foreach range $ranges {
      lassign $range low high
      set left [expr {max($low, min($high, $left_want))}]
      set left [expr {$core_x + (($left - $core_x) / $site_width) * $site_width}]
      if {$left < $low} {
        incr left $site_width
      }
      if {$left > $high} {
        continue
      }
      set cost [expr {$row_cost + abs($left - $left_want)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $first $left]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no free place for spare cluster $index near $x $y"
  }

  lassign $best first left
  set line_index 0
  foreach line $lines {
    lassign [lindex $rows [expr {$first + $line_index}]] row_y orient
    set cell_x $left
    foreach inst [lindex $line 1] {
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr line_index
  }
  return [llength $sequence]
}

# =============================================================================
# Hold and list
# =============================================================================
proc spare_cells {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      lappend result $inst
    }
  }
  return $result
}

# Flops stay free of dont_touch until the clock tree is built, because the
# tree builder refuses a sink that it may not touch.
proc hold_spare_cells {with_flops} {
  set held 0
  foreach inst [spare_cells] {
    if {[[$inst getMaster] isSequential] && !$with_flops} {
      continue
    }
    $inst setDoNotTouch 1
    incr held
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_c*_low* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $held
}

proc write_spare_list {file} {
  set clusters [dict create]
  foreach inst [spare_cells] {
    regexp {^spare_c(\d+)_} [$inst getName] -> index
    dict lappend clusters $index $inst
  }
  set channel [open $file w]
  puts $channel "cluster,x_um,y_um,instance,cell,cell_x_um,cell_y_um,clock"
  foreach index [lsort [dict keys $clusters]] {
    set members [dict get $clusters $index]
    set x0 {}
    foreach inst $members {
      set box [$inst getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set centre_x [spare_microns [expr {($x0 + $x1) / 2}]]
    set centre_y [spare_microns [expr {($y0 + $y1) / 2}]]
    foreach inst $members {
      set clock ""
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set net [[$inst findITerm $::spare_clock_pin] getNet]
        set clock [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
      lassign [$inst getLocation] cell_x cell_y
      puts $channel [join [list c$index $centre_x $centre_y [$inst getName] [$master getName] \
        [spare_microns $cell_x] [spare_microns $cell_y] $clock] ,]
    }
  }
  close $channel
  return [dict size $clusters]
}
