# -----------------------------------------------------------------------------
# integrator_timing.tcl : port timing of a block, views or layout
# -----------------------------------------------------------------------------
set root_dir [file dirname [file dirname [file normalize [info script]]]]
cd $root_dir

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL input: $message"
  exit 2
}

# =============================================================================
# Settings
# =============================================================================
set session [setting PORT_SESSION views]
set design  [setting PORT_LEVEL galago_pea]
set mode    [setting PORT_MODE func]
set corner  [string tolower [setting PORT_CORNER ss]]

if {$session ni {layout handoff views}} {
  stop "unknown session $session, expected layout, handoff or views"
}
if {$design ni {galago_pea galago_tile}} {
  stop "unknown level $design, expected galago_pea or galago_tile"
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode, expected func or shift"
}
if {$corner ni {ss tt ff}} {
  stop "unknown corner $corner, expected ss, tt or ff"
}

set signoff_name [dict get {galago_pea top_signoff galago_tile tile_signoff} $design]
set signoff_dir  [setting PORT_SIGNOFF build/$signoff_name]
set layout_file  [setting PORT_LAYOUT [file join $signoff_dir layout final.odb]]
set spef_file    [setting PORT_SPEF [file join $signoff_dir parasitics [string toupper $corner].spef]]
set tile_views   [setting PORT_TILE_VIEWS build/galago_tile/views]
set views_dir    [setting PORT_VIEWS build/$design/views]
set sdc_file     [setting PORT_SDC constraints/${design}_$mode.sdc]
set work_dir     [setting PORT_DIR build/handoff/integrator/$design]
set prefix       [file join $work_dir ${session}_${mode}_$corner]

file mkdir $work_dir
puts "port timing of $design in $mode from its $session at [string toupper $corner]"

if {[catch {source flow/common/kit.tcl} message]} {
  stop "kit: $message"
}
# The kit's Liberty times some cells from an output pin
suppress_message STA 1212

# =============================================================================
# Port groups
# =============================================================================
# One group a block interface, as the level's SDC sets them. scan_en has a
# group of its own, because it is timed in the shift mode alone and, at the
# tile, against a budget of its own.
set port_groups(galago_pea) {
  act     in  {act_valid* act_data*}
  act     out {act_ready*}
  weight  in  {wgt_valid wgt_data*}
  weight  out {wgt_ready}
  drain   in  {drain_ready}
  drain   out {drain_valid drain_data* drain_tile* drain_last}
  ahb     in  {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}
  ahb     out {hrdata* hreadyout hresp irq}
  scan    in  {scan_in*}
  scan    out {scan_out*}
  scan_en in  {scan_en}
}
set port_groups(galago_tile) {
  operand in  {act_valid act_data* wgt_valid wgt_data* wgt_step_last}
  operand out {act_credit wgt_credit}
  control in  {rst_n cfg_kernel3 cfg_chunk* cfg_first*}
  drain   in  {drain_grant}
  drain   out {drain_count* drain_valid drain_data* drain_last bank_update}
  scan    in  {scan_in*}
  scan    out {scan_out*}
  scan_en in  {scan_en}
}

# =============================================================================
# Layout, as in the level's sign-off session
# =============================================================================
# The sign-off keeps its own copy of a kit library that it had to change,
# under its liberty folder at the library's full path. That copy is read
# in place of the kit's.
proc read_signoff_liberty {} {
  global corner design signoff_dir tile_views
  foreach vt $::kit_vts {
    foreach {group date suffix} $::kit_lib_groups {
      set path [kit_file lib NLDM asap7sc7p5t_${group}_${vt}VT_$::kit_corner($corner)_nldm_${date}${suffix}]
      set copy [file join $signoff_dir liberty [string trimleft $path /]]
      if {[file readable $copy]} {
        puts "liberty: sign-off copy $copy"
        set path $copy
      }
      read_liberty $path
    }
  }
  if {$design eq "galago_pea"} {
    set tile_lib [file join $tile_views galago_tile_$corner.lib]
    if {![file readable $tile_lib]} {
      stop "missing $tile_lib"
    }
    read_liberty $tile_lib
  }
}

proc read_layout {} {
  global design layout_file spef_file tile_views
  foreach path [list $layout_file $spef_file] {
    if {![file readable $path]} {
      stop "missing $path"
    }
  }
  read_signoff_liberty
  if {[file extension $layout_file] eq ".odb"} {
    read_db $layout_file
  } else {
    read_kit_lefs
    if {$design eq "galago_pea"} {
      read_lef [file join $tile_views galago_tile.lef]
    }
    read_def $layout_file
  }
  read_spef $spef_file
  puts "layout: $layout_file with $spef_file"
}

# Each port delay call of the sign-off SDC is kept with its caller's line,
# so that the hand-off SDC can be written from the calls themselves.
set delay_calls {}

proc record_delay {command args} {
  set frame [info frame -1]
  set file [expr {[dict exists $frame file] ? [dict get $frame file] : "-"}]
  set line [expr {[dict exists $frame line] ? [dict get $frame line] : "-"}]
  lappend ::delay_calls [list $command $file $line $args]
  uplevel 1 [list ::real_$command {*}$args]
}

proc wrap_delays {} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::real_$command
    interp alias {} ::$command {} ::record_delay $command
  }
}

proc signoff_constraints {} {
  global corner mode sdc_file spef_file
  if {![file readable $sdc_file]} {
    stop "missing $sdc_file"
  }
  set role [dict get {ss slow ff fast tt typical} $corner]
  foreach {name value} [list SIGNOFF_CORNER [string toupper $corner] SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
  wrap_delays
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc_file]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  # The reference lookup reduced each net with the loads of that moment, so
  # the parasitics are read again, as the sign-off does.
  read_spef $spef_file
}

# =============================================================================
# Hand-off constraints on the layout
# =============================================================================
proc handoff_constraints {} {
  global corner sdc_file
  if {![file readable $sdc_file]} {
    stop "missing $sdc_file"
  }
  set ::sdc_corner $corner
  read_sdc $sdc_file
}

# =============================================================================
# Block views in a wrapper
# =============================================================================
# Every pin of the abstract becomes a port of the wrapper of the same name,
# so the SDC names the block's pins directly.
proc write_wrapper {master path} {
  set buses {}
  set order {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    set index ""
    regexp {^(.+)\[([0-9]+)\]$} $name -> name index
    if {![dict exists $buses $name]} {
      lappend order $name
      dict set buses $name [list $direction {}]
    }
    if {$index ne ""} {
      dict set buses $name [list $direction [concat [lindex [dict get $buses $name] 1] $index]]
    }
  }

  set declarations {}
  set connections {}
  foreach name $order {
    lassign [dict get $buses $name] direction indices
    set range ""
    if {[llength $indices] > 0} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }

  set channel [open $path w]
  puts $channel "module [$master getName]_wrapper ([join $order {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  [$master getName] u_block (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
  return [llength $order]
}

proc read_views {} {
  global corner design views_dir work_dir
  set lef [file join $views_dir $design.lef]
  set lib [file join $views_dir ${design}_$corner.lib]
  foreach path [list $lef $lib] {
    if {![file readable $path]} {
      stop "missing $path"
    }
  }
  read_kit_lefs
  read_lef $lef
  read_liberty $lib
  # The port driver of the SDC is a kit cell
  read_kit_liberty $corner

  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    stop "$lef holds no macro $design"
  }
  set wrapper [file join $work_dir ${design}_wrapper.v]
  set buses [write_wrapper $master $wrapper]
  read_verilog $wrapper
  link_design ${design}_wrapper
  puts "wrapper: $buses ports and buses of the abstract, $wrapper"

  # Abstract and Liberty must offer the same signal pins
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set lib_pins {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
  set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
  set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
  puts "pins: [llength $lef_pins] in the LEF, [llength $lib_pins] in the Liberty"
  if {[llength $only_lef] || [llength $only_lib]} {
    stop "LEF and Liberty differ: only in LEF [lrange $only_lef 0 9], only in Liberty [lrange $only_lib 0 9]"
  }
}

proc views_constraints {} {
  handoff_constraints
  # The views carry the block's own OCV derate in every arc, so the SDC's
  # global derate must not apply to the block a second time.
  set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
  set_timing_derate -cell_delay -late  1.0 [get_cells u_block]
}

# =============================================================================
# Session
# =============================================================================
set started [clock seconds]
if {[catch {
  switch $session {
    layout {
      read_layout
      signoff_constraints
    }
    handoff {
      read_layout
      handoff_constraints
    }
    views {
      read_views
      views_constraints
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
} message]} {
  stop "$session: $message"
}
puts "session read in [expr {[clock seconds] - $started}] s"

proc ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

# =============================================================================
# Delays of the sign-off SDC
# =============================================================================
# One row a call and side, with the reference pin's late and early clock
# arrival as the timer now holds them.
proc write_delays {path} {
  set channel [open $path w]
  puts $channel [join {command file line clock side value add_delay reference late_ps early_ps ports} \t]
  set count 0
  foreach call $::delay_calls {
    lassign $call command file line arguments
    set clock ""
    set reference ""
    set sides {}
    set add 0
    set positional {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set word [lindex $arguments $at]
      switch -- $word {
        -clock         { set clock [lindex $arguments [incr at]] }
        -reference_pin { set reference [lindex $arguments [incr at]] }
        -max - -min    { lappend sides [string range $word 1 end] }
        -add_delay     { set add 1 }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            error "$file:$line: $command with $word, which the hand-off SDC does not carry"
          }
          lappend positional $word
        }
      }
    }
    if {[llength $positional] != 2 || $clock eq ""} {
      error "$file:$line: $command without one clock, one value and one port list"
    }
    lassign $positional value objects
    if {![llength $sides]} {
      set sides {max min}
    }
    set clock_name [get_name [lindex [get_clocks $clock] 0]]

    set names {}
    foreach object $objects {
      if {[string match *_p_Port $object]} {
        lappend names [get_full_name $object]
      } elseif {[llength [set found [get_ports -quiet $object]]]} {
        foreach port $found {
          lappend names [get_full_name $port]
        }
      } else {
        error "$file:$line: $command on $object, which is no port"
      }
    }

    set late -
    set early -
    set pin_name -
    if {$reference ne ""} {
      set pin [lindex [get_pins $reference] 0]
      set pin_name [get_full_name $pin]
      if {$clock_name ni [lmap item [get_property $pin clocks] {get_name $item}]} {
        error "$file:$line: reference pin $pin_name is not clocked by $clock_name"
      }
      set late  [format %.4f [get_property $pin arrival_max_rise]]
      set early [format %.4f [get_property $pin arrival_min_rise]]
    }
    foreach side $sides {
      puts $channel [join [list $command $file $line $clock_name $side $value $add $pin_name $late $early $names] \t]
      incr count
    }
  }
  close $channel
  return $count
}

if {$session eq "layout"} {
  if {[catch {write_delays ${prefix}_delays.tsv} message]} {
    stop "delays: $message"
  }
  puts "written ${prefix}_delays.tsv, [llength $delay_calls] calls"
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts [format "reference %-4s %s early %.4f ps late %.4f ps" [lindex [split $key ,] 0] \
      [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# =============================================================================
# Port times
# =============================================================================
# Times of each port by clock, side and edge. Arrival at an input is the
# external delay, without the port driver. The driver's delay shows at the
# pins that the port drives, which stand for the block's pin (the block's
# own first cells in the layout, the block's pin in the wrapper).
proc vertex_times {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
          continue
        }
        if {$mark eq "v"} {
          append clock /fall
        }
        set key [list $clock $side $edge]
        set arrival [$path arrival]
        set required [$path required]
        if {abs($required) > 1e-6} {
          set required ""
        }
        if {[dict exists $found $key]} {
          lassign [dict get $found $key] worst_arrival worst_required
          set pick [expr {$side eq "max" ? "max" : "min"}]
          set arrival [tcl::mathfunc::$pick $arrival $worst_arrival]
          if {$required eq ""} {
            set required $worst_required
          } elseif {$worst_required ne ""} {
            set required [tcl::mathfunc::[expr {$side eq "max" ? "min" : "max"}] $required $worst_required]
          }
        }
        dict set found $key [list $arrival $required]
      }
      $paths finish
    }
  }
  return $found
}

proc load_pins {pin} {
  set loads {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    lappend loads [[$edges next] to_pin]
  }
  $edges finish
  return $loads
}

proc pin_arrivals {pin} {
  set found {}
  foreach load [load_pins $pin] {
    dict for {key times} [vertex_times $load] {
      set arrival [lindex $times 0]
      if {[dict exists $found $key]} {
        set pick [expr {[lindex $key 1] eq "max" ? "max" : "min"}]
        set arrival [tcl::mathfunc::$pick $arrival [dict get $found $key]]
      }
      dict set found $key $arrival
    }
  }
  return $found
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set grouped {}
foreach {group direction patterns} $port_groups($design) {
  set ports [get_ports -quiet -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $patterns]
  if {[llength $ports] == 0} {
    stop "no $direction port matches $patterns"
  }
  foreach port $ports {
    set name [get_full_name $port]
    if {[dict exists $grouped $name]} {
      stop "$name is in two port groups"
    }
    dict set grouped $name [list $group $direction]
  }
}

set channel [open ${prefix}_ports.tsv w]
puts $channel [join {port group direction clock side edge arrival_ps required_ps pin_arrival_ps} \t]
set timed 0
foreach port [concat [get_ports -filter "direction == input" *] [get_ports -filter "direction == output" *]] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {$name in $clock_ports} {
    lassign {clock clock} group direction
  } elseif {[dict exists $grouped $name]} {
    lassign [dict get $grouped $name] group direction
  } else {
    lassign {- -} group direction
  }
  # Slack first, so that the required times stand
  get_property $pin slack_max
  get_property $pin slack_min
  set times [vertex_times $pin]
  set at_pins [pin_arrivals $pin]
  set keys [lsort -unique [concat [dict keys $times] [dict keys $at_pins]]]
  if {[llength $keys] && $group eq "-"} {
    stop "$name is timed but in no port group"
  }
  foreach key $keys {
    lassign {- - -} arrival required pin_arrival
    if {[dict exists $times $key]} {
      lassign [dict get $times $key] arrival required
      set arrival [ps $arrival]
      set required [expr {$required eq "" ? "-" : [ps $required]}]
    }
    if {[dict exists $at_pins $key]} {
      set pin_arrival [ps [dict get $at_pins $key]]
    }
    puts $channel [join [list $name $group $direction {*}$key $arrival $required $pin_arrival] \t]
    incr timed
  }
}
close $channel
puts "written ${prefix}_ports.tsv, $timed rows"

# =============================================================================
# Worst slack of each port group
# =============================================================================
set channel [open ${prefix}_groups.tsv w]
puts $channel [join {group direction check slack_ps startpoint endpoint} \t]
foreach {group direction patterns} $port_groups($design) {
  set ports [get_ports -quiet -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $patterns]
  foreach {check side} {setup max hold min} {
    set through [expr {$direction eq "in" ? "-from" : "-to"}]
    set ends [find_timing_paths $through $ports -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      set row [list $group $direction $check untimed - -]
    } else {
      set worst [lindex $ends 0]
      set row [list $group $direction $check [ps [$worst slack]] \
                 [get_full_name [get_property $worst startpoint]] \
                 [get_full_name [get_property $worst endpoint]]]
    }
    puts $channel [join $row \t]
    puts [format "%-8s %-4s %-6s %11s  %s -> %s" {*}$row]
  }
}
close $channel
puts "written ${prefix}_groups.tsv in [expr {[clock seconds] - $started}] s"
