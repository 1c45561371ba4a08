# -----------------------------------------------------------------------------
# functional_eco.tcl : patch cones copied into the routed top
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow galago_pea setup.tcl]
set_thread_count $thread_count

set eco_dir     $stage_dir
set start_dir   [setting_from_env ECO_START [file join $root_dir build galago_pea]]
set cone_file   [setting_from_env ECO_CONES [file join $eco_dir cones.txt]]
set eco_prefix  eco1_

# Start database at SS and FF, as the routed repair of the flow loads it
set ::clock_tree_built 1
set stage_dir $start_dir
load_top_stage 7_final $post_cts_corners
set stage_dir $eco_dir
set_routing_layers -signal $signal_layers -clock $clock_layers
report_stage_timing eco_start

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Start state
# =============================================================================
remove_fillers

set start_masters [dict create]
set start_places  [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places  [$inst getName] [$inst getOrigin]
}

# 1.2 cells that a legalization moved, by name
proc moved_cells {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_places $name] && [dict get $::start_places $name] ne [$inst getOrigin]} {
      lappend moved "$name [dict get $::start_places $name] -> [$inst getOrigin] [$inst getPlacementStatus]"
    }
  }
  stage_log "eco $step 1.2 cells moved: [llength $moved]"
  foreach line $moved {
    stage_log "eco   moved $line"
  }
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

# Cells with no load on any output, which the sweep leaves alone
proc dead_cells {block} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [is_register $inst]} {
      continue
    }
    set outputs 0
    set loaded  0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        incr loaded
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loaded
          break
        }
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      lappend dead $inst
    }
  }
  return $dead
}

set dead_at_start {}
foreach inst [dead_cells $block] {
  lappend dead_at_start [$inst getName]
}
stage_log "eco cells without load at the start: [llength $dead_at_start]"

global_route -start_incremental

# =============================================================================
# Nets of the patch
# =============================================================================
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Input ports come through the flow's port buffer
proc find_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [db_name $name]]
  }
  return $bterm
}

proc port_net {name} {
  set bterm [find_port $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# Clock and scan enable nets are dont_touch, which holds their loads too
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc resolve {reference} {
  set fields [split $reference :]
  switch [lindex $fields 0] {
    new {
      return [new_net [lindex $fields 1]]
    }
    net {
      set net [$::block findNet [db_name [lindex $fields 1]]]
      if {$net eq "NULL"} {
        error "net [lindex $fields 1] of the frozen netlist is not in the layout"
      }
      return $net
    }
    leaf {
      lassign $fields kind cell pin bit
      set inst [$::block findInst [db_name $cell]]
      if {$inst eq "NULL"} {
        error "register or block $cell is not in the layout"
      }
      if {$bit ne ""} {
        set pin "$pin\[$bit\]"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$cell/$pin has no net in the layout"
      }
      return [$iterm getNet]
    }
    port {
      return [port_net [lindex $fields 1]]
    }
  }
  error "unknown reference $reference"
}

# =============================================================================
# New registers and copied gates
# =============================================================================
array set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

set new_cells {}
set new_flops {}
set endpoints {}
set channel [open $cone_file]
foreach line [split [read $channel] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch [lindex $words 0] {
    flop {
      lassign $words kind name master clock data qn
      regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base vt
      set twin [$db findMaster $scan_twin($base)_ASAP7_75t_$vt]
      set flop [odb::dbInst_create $block $twin [db_name $name]]
      attach [$flop findITerm D] [resolve $data]
      set qn_net [new_net $qn]
      [$flop findITerm QN] connect $qn_net
      lappend new_flops [list $flop $clock]
      lappend new_cells $flop
    }
    cell {
      lassign $words kind name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach connection [lrange $words 3 end] {
        regexp {^(\w+)=(.*)$} $connection -> pin reference
        attach [$inst findITerm $pin] [resolve $reference]
      }
      lappend new_cells $inst
    }
    endpoint {
      lappend endpoints [lrange $words 1 end]
    }
    default {
      error "unparsed line in $cone_file: $line"
    }
  }
}
close $channel
stage_log "eco new registers [llength $new_flops] gates [expr {[llength $new_cells] - [llength $new_flops]}]"

# =============================================================================
# Changed endpoints
# =============================================================================
# Output ports are driven through the flow's port buffer, whose input moves
# to the new cone.
foreach endpoint $endpoints {
  set net [resolve [lindex $endpoint end]]
  switch [lindex $endpoint 0] {
    port {
      set bterm [find_port [lindex $endpoint 1]]
      set driver NULL
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "output [lindex $endpoint 1] has no port buffer"
      }
      set iterm [[$driver getInst] findITerm A]
    }
    leaf {
      set inst [$block findInst [db_name [lindex $endpoint 1]]]
      set iterm [$inst findITerm [lindex $endpoint 2]]
    }
  }
  # The port buffers are dont_touch, which holds their pins too
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}
stage_log "eco endpoints moved to the new cones: [llength $endpoints]"

# =============================================================================
# Sweep
# =============================================================================
set swept {}
while {1} {
  set removed 0
  foreach inst [dead_cells $block] {
    set name [$inst getName]
    if {$name in $dead_at_start} {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    lappend swept [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    incr removed
  }
  if {$removed == 0} {
    break
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
set channel [open [file join $eco_dir swept_cells.txt] w]
foreach entry $swept {
  puts $channel [join $entry " "]
}
close $channel
stage_log "eco swept cells [llength $swept]"

# =============================================================================
# Placement
# =============================================================================
# Each new cell starts at the mean of the placed cells and ports it joins,
# taken again over the new cells, and the legalizer then moves only new
# cells.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the mean of its drivers and loads, placed cells
# and ports alike, taken again as the new cells get places.
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new $inst 1
}
proc peer_points {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driving [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$other isOutputSignal] == $driving} {
        continue
      }
      if {[dict exists $::is_new $peer] && ![dict exists $placed $peer]} {
        continue
      }
      lappend points [inst_center $peer]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

set placed [dict create]
foreach round {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set points [peer_points $inst $placed]
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "new cell [$inst getName] joins no placed cell"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
moved_cells placement

# =============================================================================
# Clock
# =============================================================================
# Each new flop joins the leaf net of the nearest flop whose clock reaches it
# through buffers alone, so that no gated branch takes it.
proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr seen
  }
  return ""
}

set leaf_root [dict create]
set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $is_new $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $leaf_root [$net getName]]} {
    dict set leaf_root [$net getName] [clock_root $net]
  }
  set root [dict get $leaf_root [$net getName]]
  if {$root ne ""} {
    lappend leaf_flops [list $inst $root $net]
  }
}

proc nearest {inst candidates} {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    lassign [inst_center [lindex $candidate 0]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# A leaf takes new flops up to leaf_sink_limit sinks, and the next nearest
# leaf the rest.
set leaf_sink_limit [expr {$clock_cluster_size + 8}]
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach entry $new_flops {
  lassign $entry flop clock
  set candidates {}
  foreach leaf $leaf_flops {
    if {[lindex $leaf 1] eq $clock && [sink_count [lindex $leaf 2]] < $leaf_sink_limit} {
      lappend candidates $leaf
    }
  }
  set leaf [nearest $flop $candidates]
  if {$leaf eq ""} {
    error "no ungated $clock leaf for [$flop getName]"
  }
  attach [$flop findITerm CLK] [lindex $leaf 2]
  touch [lindex $leaf 2]
  set neighbour [lindex $leaf 0]
  set scan_enable [[$neighbour findITerm SE] getNet]
  attach [$flop findITerm SE] $scan_enable
  touch $scan_enable
  stage_log "eco clock [$flop getName] on [[lindex $leaf 2] getName] beside [$neighbour getName]"
}

# =============================================================================
# Scan
# =============================================================================
# The new flops of each clock form one segment, ordered from the nearest
# neighbour on, and enter the chain of their clock at the hop that adds the
# least wire.
proc read_chains {path} {
  set chains {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\w+)$} $line -> number in out length clock]} {
      lappend chains [dict create number $number in $in out $out clock $clock flops {}]
    } elseif {[string trim $line] ne ""} {
      set chain [lindex $chains end]
      dict lappend chain flops [string trim $line]
      lset chains end $chain
    }
  }
  close $channel
  return $chains
}

proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set chains [read_chains [file join $start_dir scan_chains.txt]]
foreach clock {clk hclk} {
  set segment {}
  foreach entry $new_flops {
    if {[lindex $entry 1] eq $clock} {
      lappend segment [lindex $entry 0]
    }
  }
  if {[llength $segment] == 0} {
    continue
  }

  # Order: from the flop farthest west, always the nearest next
  set ordered {}
  set rest [lsort -command {apply {{a b} {
    expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}
  }}} $segment]
  set current [lindex $rest 0]
  set rest [lrange $rest 1 end]
  lappend ordered $current
  while {[llength $rest] > 0} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $rest]} {incr index} {
      set candidate [distance $current [lindex $rest $index]]
      if {$candidate < $best_distance} {
        set best $index
        set best_distance $candidate
      }
    }
    set current [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    lappend ordered $current
  }

  # Hop of least added wire, between two flops of one chain
  set best_cost 1e18
  set best_place {}
  for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    set chain [lindex $chains $chain_index]
    if {[dict get $chain clock] ne $clock} {
      continue
    }
    set flops [dict get $chain flops]
    for {set index 0} {$index + 1 < [llength $flops]} {incr index} {
      set from [$block findInst [lindex $flops $index]]
      set to   [$block findInst [lindex $flops [expr {$index + 1}]]]
      if {$from eq "NULL" || $to eq "NULL"} {
        error "chain flop [lindex $flops $index] not in the layout"
      }
      set cost [expr {[distance $from [lindex $ordered 0]] + [distance [lindex $ordered end] $to] - [distance $from $to]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_place [list $chain_index $index $from $to]
      }
    }
  }
  lassign $best_place chain_index index from to

  # Splice: the next flop's scan input net now feeds the segment
  set si [$to findITerm SI]
  set hop_net [$si getNet]
  detach $si
  attach [[lindex $ordered 0] findITerm SI] $hop_net
  touch $hop_net
  for {set step 1} {$step < [llength $ordered]} {incr step} {
    set qn [[[lindex $ordered [expr {$step - 1}]] findITerm QN] getNet]
    attach [[lindex $ordered $step] findITerm SI] $qn
    touch $qn
  }
  set last_qn [[[lindex $ordered end] findITerm QN] getNet]
  attach $si $last_qn
  touch $last_qn

  set chain [lindex $chains $chain_index]
  set names {}
  foreach flop $ordered {
    lappend names [$flop getName]
  }
  set flops [dict get $chain flops]
  dict set chain flops [linsert $flops [expr {$index + 1}] {*}$names]
  lset chains $chain_index $chain
  stage_log [format "eco scan %d flops of %s into chain %d after %s, %.1f um more wire" \
    [llength $ordered] $clock [dict get $chain number] [$from getName] [expr {$best_cost / double($dbu)}]]
}

set channel [open [file join $eco_dir scan_chains.txt] w]
foreach chain $chains {
  set flops [dict get $chain flops]
  puts $channel "chain [dict get $chain number] [dict get $chain in] [dict get $chain out] [llength $flops] [dict get $chain clock]"
  foreach flop $flops {
    puts $channel "  $flop"
  }
}
close $channel

# =============================================================================
# Routing of the changed nets
# =============================================================================
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
stage_log "eco nets routed again: [dict size $touched]"
global_route -end_incremental -verbose -congestion_report_file [report_file eco_route congestion]

estimate_parasitics -global_routing
report_stage_timing eco_global_route
report_corner_slack eco_global_route

proc route_details {name} {
  set report [report_file $name drc]
  detailed_route -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer \
    -output_drc $report -droute_end_iter $::route_iterations
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    set count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
    close $channel
  }
  stage_log "$name drc_markers $count"
}
route_details eco_route

# =============================================================================
# Setup repair on the extracted routes
# =============================================================================
# The 1.2 cells are held, so that the repair buffers and sizes only the
# patch's cells and the nets that it loads.
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
set spef_file [file join $eco_dir eco_route.spef]
write_spef $spef_file
read_spef $spef_file
report_stage_timing eco_route
report_corner_slack eco_route

# Repair moves cells that are only dont_touch, so they are locked as well.
set held {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
moved_cells repair_design
repair_timing -setup -setup_margin $setup_margin
moved_cells repair_timing
foreach inst $held {
  $inst setDoNotTouch 0
}

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
moved_cells repair
stage_log "eco repair cells added or resized: [llength $repaired]"

set rerouted 0
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
stage_log "eco repair nets routed again: $rerouted"
global_route -end_incremental -verbose
route_details eco_repair

# Cells added, removed and moved against the start
set added 0
set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} {
    incr added
  }
}
stage_log "eco cells added $added swept [llength $swept]"
save_stage 6_route
