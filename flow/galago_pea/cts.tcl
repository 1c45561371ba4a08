# -----------------------------------------------------------------------------
# cts.tcl : galago_pea clock trunk, spines, tile taps and register trees
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

load_top_stage 4_place ss

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# =============================================================================
# Tiles and sinks
# =============================================================================
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
set tile_count [dict size $tiles]
set tile_width [microns [[[dict get $tiles 0] getMaster] getWidth]]

# The tile's own insertion delay, as the mean of the first rise entries of
# the min and max clock tree paths in its SS view. A view without a tree
# gives 0.
proc view_clock_latency {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
      error "no rising $kind clock tree path in $liberty"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
set tile_clock_latency [view_clock_latency $tile_lib_ss]
stage_log [format "tile clock latency %.1f ps from its view" $tile_clock_latency]

proc tile_left {index} {
  return [microns [lindex [[dict get $::tiles $index] getOrigin] 0]]
}

proc tile_bottom {index} {
  return [microns [lindex [[dict get $::tiles $index] getOrigin] 1]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set clock_net [[$block findBTerm $clock_port] getNet]
set sinks [$clock_net getITerms]
stage_log "[llength $sinks] sinks on $clock_port"

# Spines run in the channel west of each column, and column 0's in the west
# band. The trunk runs along the middle of the south band.
set channel_x [expr {[tile_left 1] - [tile_left 0] - $tile_width}]
set core_margin [microns [[$block getCoreArea] xMin]]
set spine_x [spine_positions $block]
set band_top [expr {[tile_bottom 0] - $tile_halo}]
set trunk_y  [expr {($core_margin + $band_top) / 2}]

# =============================================================================
# Trunk, spines and taps
# =============================================================================
# Every buffer is placed by hand and legalized afterwards. Its output net
# takes the buffer's name without the prefix.
set clock_buffers {}

proc clock_buffer {name cell x y input_net} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master u_$name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::clock_buffers $inst
  return $net
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Stops every clock_step or less from one coordinate to another, the end
# included and the start left out
proc stops {from to} {
  set count [expr {max(1, int(ceil(abs($to - $from) / $::clock_step)))}]
  set result {}
  for {set step 1} {$step <= $count} {incr step} {
    lappend result [expr {$from + ($to - $from) * $step / double($count)}]
  }
  return $result
}

# Root beside the corner pin, on the port's own net
set trunk_net [clock_buffer clk_root $clock_root_cell $core_margin $core_margin $clock_net]

# Trunk, west to east, with a node at each spine
set spine_nets {}
set index 0
foreach column_x $spine_x {
  set previous_x [expr {$index == 0 ? $core_margin : [lindex $spine_x [expr {$index - 1}]]}]
  foreach x [stops $previous_x $column_x] {
    set trunk_net [clock_buffer clk_trunk_[format %03.0f $x] $clock_buffer_cell $x $trunk_y $trunk_net]
  }
  dict set spine_nets $index $trunk_net
  incr index
}

# Spines north to each tile's clock pin, with a tap buffer beside the pin
set tap_buffers {}
for {set column 0} {$column < $tile_columns} {incr column} {
  set net [dict get $spine_nets $column]
  set x   [lindex $spine_x $column]
  set y   $trunk_y
  for {set index $column} {$index < $tile_count} {incr index $tile_columns} {
    set iterm [[dict get $tiles $index] findITerm $clock_port]
    lassign [pin_centre $iterm] pin_x pin_y
    foreach stop [stops $y $pin_y] {
      set net [clock_buffer clk_spine${column}_[format %03.0f $stop] $clock_buffer_cell $x $stop $net]
    }
    set y $pin_y
    set tap_net [clock_buffer clk_tap_tile$index $clock_tap_cell [expr {$pin_x - $channel_x / 2}] $pin_y $net]
    move_sink $iterm $tap_net
    dict set tap_buffers tile$index u_clk_tap_tile$index
  }
}

# Register taps: the band is cut at the spines, and each part's registers,
# clock gates included, hang on a tap at the trunk node of its spine.
set band_sinks {}
foreach iterm $sinks {
  if {[[$iterm getInst] getMaster] eq [[dict get $tiles 0] getMaster]} {
    continue
  }
  lassign [pin_centre $iterm] x
  dict lappend band_sinks [spine_column $spine_x $x] $iterm
}

# The clock gates of each part hang on a tap of their own beside the
# register tap, with no tree below it. On the register tap they sat at the
# leaves of a tree up to 240 ps deep, and with their own trees below them
# they came 130 ps after every other group, which set the balance target
# and pushed the tiles past the insertion limit.
set register_nets {}
dict for {column column_sinks} $band_sinks {
  set left  [lindex $spine_x $column]
  set right [expr {$column + 1 < $tile_columns ? [lindex $spine_x [expr {$column + 1}]] : [lindex $spine_x end] + $channel_x + $tile_width}]
  set gate_pins {}
  set register_pins {}
  foreach iterm $column_sinks {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_pins $iterm
    } else {
      lappend register_pins $iterm
    }
  }
  if {[llength $gate_pins] > 0} {
    set gate_net [clock_buffer clk_gates$column $clock_buffer_cell [expr {($left + $right) / 2}] $trunk_y \
                    [dict get $spine_nets $column]]
    foreach iterm $gate_pins {
      move_sink $iterm $gate_net
    }
    dict set tap_buffers gates$column u_clk_gates$column
    stage_log [format "gate tap %d: %d clock gates" $column [llength $gate_pins]]
  }
  set net [clock_buffer clk_band$column $clock_buffer_cell [expr {($left + $right) / 2}] $trunk_y \
             [dict get $spine_nets $column]]
  foreach iterm $register_pins {
    move_sink $iterm $net
  }
  lappend register_nets [$net getName]
  dict set tap_buffers band$column u_clk_band$column
  stage_log [format "band tap %d: %d sinks from %.1f to %.1f um" $column [llength $register_pins] $left $right]
}

if {[llength [$clock_net getITerms]] != 1} {
  error "[expr {[llength [$clock_net getITerms]] - 1}] sinks were left on $clock_port"
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
stage_log "[llength $clock_buffers] trunk, spine and tap buffers"

# =============================================================================
# Register trees
# =============================================================================
# The tree builder works below the register taps only, and on hclk. A net
# behind a clock gate gets a tree only when it is listed, so every gated net
# is listed too.
set tree_nets $register_nets
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_dont_touch [lmap inst $clock_buffers {get_cells [$inst getName]}]

clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_buffer_cell \
  -buf_list $clock_tree_cells -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# The router's own tree repair stands in tools/hooks.
set hook [file join $root_dir tools hooks galago_pea_cts.tcl]
if {[file exists $hook]} {
  source $hook
  stage_log "sourced [file tail $hook]"
}
detailed_placement

# Spare flops are sinks of the trees now, and are held from here on
source [file join $flow_dir common spares.tcl]
stage_log "spares: [hold_spare_cells 1] cells held"

set_propagated_clock [all_clocks]

# Arrivals are judged on global routes, because placement estimates put the
# tile taps up to 70 ps away from their routed arrivals.
proc estimate_clock_wires {} {
  global_route
  estimate_parasitics -global_routing
}
estimate_clock_wires

# =============================================================================
# Tap balance
# =============================================================================
# The tree is balanced by groups of sinks: a tile's pin, the registers below
# one clock gate, and the registers that one tree buffer drives directly.
# The builder balances each listed net on its own, not the gated nets against
# the rest, so groups differ by the gate and its tree. Delay buffers go ahead
# of each early group, at the gate's clock pin or the buffer's input, and the
# tile's own insertion delay is added to its pin.
proc clock_arrival_ps {pin} {
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc is_clock_cell {cell} {
  return [regexp {^(BUF|INV)} [get_property $cell ref_name]]
}

proc is_clock_gate {cell} {
  return [string match ICG* [get_property $cell ref_name]]
}

# Register and tile clock pins below a net
proc clock_leaves {net} {
  set leaves {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[is_clock_cell $cell] || [is_clock_gate $cell]} {
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        lappend leaves {*}[clock_leaves [get_nets -of_objects $output]]
      }
    } elseif {[get_property $pin is_clock]} {
      lappend leaves $pin
    }
  }
  return $leaves
}

# Groups below a driver's output net, as {pad_pins leaves}. A gate closes its
# group and is padded at its clock pin. A buffer that drives sinks directly
# opens one, padded at its input where it drives nothing else, and else at
# the sinks themselves.
proc clock_groups {driver} {
  set groups {}
  set output [get_pins -of_objects $driver -filter "direction==output"]
  set direct {}
  set branches 0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[is_clock_gate $cell]} {
      set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      dict set groups [get_full_name $cell] [list $pin [clock_leaves $gated]]
      incr branches
    } elseif {[is_clock_cell $cell]} {
      set groups [dict merge $groups [clock_groups $cell]]
      incr branches
    } elseif {[get_property $pin is_clock]} {
      lappend direct $pin
    }
  }
  if {[llength $direct] > 0} {
    set pad_pins [expr {$branches == 0 ? [get_pins -of_objects $driver -filter "direction==input"] : $direct}]
    dict set groups [get_full_name $driver] [list $pad_pins $direct]
  }
  return $groups
}

proc group_arrivals {groups} {
  set arrivals {}
  dict for {name group} $groups {
    lassign $group pad_pins leaves
    set values [lmap pin $leaves {clock_arrival_ps $pin}]
    set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {[get_property [get_cells -of_objects [lindex $leaves 0]] ref_name] eq $::tile_master} {
      set arrival [expr {$arrival + $::tile_clock_latency}]
    }
    dict set arrivals $name $arrival
  }
  return $arrivals
}

set groups  {}
set members {}
dict for {tap buffer} $tap_buffers {
  set tap_groups [clock_groups [get_cells $buffer]]
  set groups [dict merge $groups $tap_groups]
  dict set members $buffer [dict keys $tap_groups]
}
stage_log "[dict size $groups] sink groups"

proc add_delay {pins cells} {
  set cell [get_cells -of_objects [lindex $pins 0]]
  unset_dont_touch $cell
  for {set step 0} {$step < $cells} {incr step} {
    incr ::delay_count
    insert_buffer -buffer_cell $::clock_delay_cell -load_pins $pins \
      -buffer_name clk_delay_$::delay_count -net_name clk_delay_$::delay_count
  }
}

# Every round aims at the latest group before any delay is added. The first
# pads each tap by what all its groups lack, rounded down. Later rounds pad
# each group that is still early by the nearest whole number of buffers, so
# a group that lacks less than half a buffer is left as it is: a whole
# buffer would put it further from the target on the late side, and each
# buffer carries the clock at full rate. The delay of one buffer is
# measured after each round.
set delay_count 0
set arrivals    [group_arrivals $groups]
set target      [tcl::mathfunc::max {*}[dict values $arrivals]]
set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 5]
foreach {name arrival} $latest {
  stage_log [format "latest group %s %.1f ps" $name $arrival]
}
set step_ps     $delay_step_ps
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  stage_log [format "balance round %d: groups from %.1f to %.1f ps, target %.1f ps" $round $earliest \
    [tcl::mathfunc::max {*}[dict values $arrivals]] $target]
  if {$target - $earliest <= $tap_balance_ps / 2} {
    break
  }
  set added {}
  if {$round == 1} {
    dict for {buffer names} $members {
      set lack [tcl::mathfunc::min {*}[lmap name $names {expr {$target - [dict get $arrivals $name]}}]]
      set cells [expr {int(floor($lack / $step_ps))}]
      if {$cells > 0} {
        add_delay [get_pins -of_objects [get_cells $buffer] -filter "direction==input"] $cells
        foreach name $names {
          dict set added $name $cells
        }
      }
    }
  } else {
    dict for {name arrival} $arrivals {
      if {$target - $arrival <= $tap_balance_ps / 2} {
        continue
      }
      set cells [expr {int(round(($target - $arrival) / $step_ps))}]
      if {$cells == 0} {
        continue
      }
      add_delay [lindex [dict get $groups $name] 0] $cells
      dict set added $name $cells
    }
  }
  detailed_placement
  estimate_clock_wires
  set before   $arrivals
  set arrivals [group_arrivals $groups]
  set steps [lmap {name cells} $added {
    expr {([dict get $arrivals $name] - [dict get $before $name]) / $cells}
  }]
  if {[llength $steps] > 0} {
    set step_ps [expr {max(5.0, [tcl::mathop::+ {*}$steps] / [llength $steps])}]
  }
}
foreach name [lsort [dict keys $arrivals]] {
  if {[string match u_clk_tap_* $name]} {
    stage_log [format "tap %s arrival_ps %.1f" $name [dict get $arrivals $name]]
  }
}
stage_log [format "groups from %.1f to %.1f ps" [tcl::mathfunc::min {*}[dict values $arrivals]] \
  [tcl::mathfunc::max {*}[dict values $arrivals]]]
stage_log "$delay_count delay buffers"

# Port budgets follow the balanced tree from here on.
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
estimate_clock_wires

# =============================================================================
# Repair after the tree
# =============================================================================
# Repair keeps every cell and net of the clock network, so that the groups
# stay balanced.
proc clock_network {net} {
  set cells {}
  foreach pin [get_pins -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin direction] eq "input" && ([is_clock_cell $cell] || [is_clock_gate $cell])} {
      lappend cells $cell
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        lappend cells {*}[clock_network [get_nets -of_objects $output]]
      }
    }
  }
  return $cells
}
set clock_cells [clock_network [get_nets -of_objects [get_ports $clock_port]]]
set clock_nets  [get_nets -of_objects [get_pins -of_objects $clock_cells -filter "direction==output"]]
set_dont_touch $clock_cells
set_dont_touch $clock_nets
stage_log "[llength $clock_cells] cells in the clk network kept"
repair_timing -setup
detailed_placement
check_placement

# =============================================================================
# Checks and results
# =============================================================================
estimate_clock_wires
report_stage_timing 5_cts
report_stage_area 5_cts
report_clock_skew -digits 1 > [report_file 5_cts skew]
foreach index [lsort -integer [dict keys $tiles]] {
  set pin [clock_leaves [get_nets clk_tap_tile$index]]
  stage_log [format "insertion tile%s_ps %.1f" $index [clock_arrival_ps $pin]]
}

save_stage 5_cts
