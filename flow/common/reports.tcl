# -----------------------------------------------------------------------------
# reports.tcl : timing, utilization and congestion reports
# -----------------------------------------------------------------------------
# report_stage_timing NAME              slack, TNS and worst paths, setup and hold
# report_stage_area NAME                cell count (spares apart), Vt mix, area
#                                       and utilization
# report_stage_congestion NAME          global route overflow estimate
# report_register_loop NAME REGISTERS   worst path among REGISTERS, and the
#                                       longest net on the worst path to each
# report_corner_slack NAME              setup and hold slack of each corner
# report_stage_clock NAME CLOCK         insertion delay and skew by corner
# read_register_list PATH               instances named in a list file
# read_signoff_extraction NAME SCRIPT STAGE_VAR DEF CONSTRAINTS
#                                       routed parasitics as sign-off extracts
#                                       them, read by the timer around the SDC
# Reports go to $report_dir/NAME_*.rpt; summary lines start with "FLOW:".

proc report_file {name kind} {
  file mkdir $::report_dir
  return [file join $::report_dir ${name}_$kind.rpt]
}

proc slack_ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

proc report_stage_timing {name} {
  set setup_wns [slack_ps [sta::worst_slack_cmd max]]
  set setup_tns [slack_ps [sta::total_negative_slack_cmd max]]
  set hold_wns  [slack_ps [sta::worst_slack_cmd min]]
  stage_log "$name wns_ps $setup_wns tns_ps $setup_tns hold_ps $hold_wns"

  set report [report_file $name timing]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc report_stage_area {name} {
  set block [ord::get_db_block]
  set cells 0
  set tap_cells 0
  set spare_cells 0
  array set vt_cells {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr tap_cells
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[string match spare_c* [$inst getName]]} {
      incr spare_cells
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      incr vt_cells($vt)
    }
  }
  stage_log "$name cells $cells spare_cells $spare_cells taps $tap_cells"
  foreach vt {L R SL} {
    set share [expr {$cells > 0 ? 100.0 * $vt_cells($vt) / $cells : 0.0}]
    stage_log "$name vt_${vt}_pct [format %.1f $share]"
  }
  report_design_area
  report_design_area > [report_file $name area]
}

proc report_stage_congestion {name} {
  set report [report_file $name congestion]
  global_route -allow_congestion -verbose -congestion_report_file $report
  if {[file exists $report]} {
    set channel [open $report]
    set markers [llength [regexp -all -inline -line {^violation type} [read $channel]]]
    close $channel
  } else {
    set markers 0
  }
  stage_log "$name congestion_markers $markers"
}

proc report_register_loop {name registers} {
  if {[llength $registers] == 0} {
    error "report_register_loop $name: no registers given"
  }
  set clock_pins [get_pins -of_objects $registers -filter "is_clock==1"]
  set data_pins  [get_pins -of_objects $registers -filter "direction==input"]
  set paths [find_timing_paths -from $clock_pins -to $data_pins -path_delay max \
    -group_path_count [llength $data_pins] -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "report_register_loop $name: no timed path among the registers"
  }
  set worst [lindex $paths 0]

  # Longest net over the worst path to every loop register. A routed net is
  # measured along its wires, an unrouted one by its pins' half perimeter.
  # Nets are taken at their cell drivers, so the clock port's net is skipped,
  # and gated clock nets are left out as well.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set longest_net ""
  set longest_um  0.0
  set measure     ""
  array set seen {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set net_name [get_full_name $net]
      if {[info exists seen($net_name)]} {
        continue
      }
      set seen($net_name) 1
      set db_net [$block findNet $net_name]
      if {$db_net eq "NULL" || $db_net eq ""} {
        continue
      }
      set wire [$db_net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        set length [expr {double([$wire getLength]) / $dbu}]
        set kind routed
      } else {
        set box [$db_net getTermBBox]
        set length [expr {double([$box dx] + [$box dy]) / $dbu}]
        set kind half_perimeter
      }
      if {$length > $longest_um} {
        set longest_um  $length
        set longest_net $net_name
        set measure     $kind
      }
    }
  }
  stage_log "$name loop_slack_ps [slack_ps [$worst slack]] loop_paths [llength $paths] loop_nets [array size seen]"
  stage_log "$name loop_longest_net_um [format %.1f $longest_um] measure $measure net $longest_net"

  report_checks -from $clock_pins -to $data_pins -path_delay max -group_path_count 5 \
    -fields {cap fanout} -digits 1 > [report_file $name loop]
}

# Setup and hold slack of each corner, where a session has several
proc report_corner_slack {name} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {kind min_max} {setup max hold min} {
      set paths [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "report_corner_slack $name: no $kind path at $corner"
      }
      stage_log "$name $corner ${kind}_ps [slack_ps [[lindex $paths 0] slack]]"
    }
  }
}

# Insertion delay and skew of the tree at every corner
proc report_stage_clock {name clock} {
  set latencies [::clock_arrival::sinks $clock]
  if {[dict size $latencies] == 0} {
    error "report_stage_clock $name: no clock latency at the registers of $clock"
  }
  dict for {corner pins} $latencies {
    set values [dict values $pins]
    set lowest  [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set mean    [::clock_arrival::mean $pins]
    stage_log [format "%s %s insertion_max_ps %.1f insertion_mean_ps %.1f spread_ps %.1f sinks %d" \
      $name $corner $highest $mean [expr {$highest - $lowest}] [llength $values]]
  }
  set report [report_file $name clock]
  report_clock_skew -clocks $clock -digits 1 > $report
  report_clock_skew -hold -clocks $clock -digits 1 >> $report
  report_clock_latency -clocks $clock -digits 1 >> $report
}

# Instances named one a line in a file of the placement stage
proc read_register_list {path} {
  if {![file exists $path]} {
    error "register list $path missing"
  }
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set registers {}
  foreach name $names {
    set register [sta::find_instance $name]
    if {$register eq "NULL" || $register eq ""} {
      error "register $name of $path not found"
    }
    lappend registers $register
  }
  return $registers
}

# Signal nets with two or more pins and no wire, and instances whose supply
# pins reach no net, for the routed-layout gate
proc report_connectivity {name} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  stage_log "$name unrouted_nets $unrouted unconnected_supply_pins $unconnected"
}

# Routed parasitics as the sign-off extracts them. OpenROAD runs the level's
# extract script on the DEF in a folder of its own, because the router's own
# extraction has no cut resistances and reaches the timer only once its SPEF
# is read back. As in the sign-off, the SPEF is read before and after the
# constraints, whose port budgets count from the extracted clock arrivals.
proc read_signoff_extraction {name script stage_var def constraints} {
  set folder [file join $::report_dir ${name}_rcx]
  file delete -force $folder
  file mkdir $folder
  file link -symbolic [file join $folder [file tail $def]] [file normalize $def]
  set openroad openroad
  if {[info exists ::env(OPENROAD)] && $::env(OPENROAD) ne ""} {
    set openroad $::env(OPENROAD)
  }
  set log [file join $folder extract.log]
  if {[catch {exec env $stage_var=$folder $openroad -no_init -no_splash -threads 4 -exit $script >& $log}]} {
    error "read_signoff_extraction $name: extraction failed, see $log"
  }
  set spefs [glob -nocomplain -directory $folder *.spef]
  if {[llength $spefs] != 1} {
    error "read_signoff_extraction $name: expected one SPEF in $folder, found [llength $spefs]"
  }
  set spef [lindex $spefs 0]
  read_spef $spef
  uplevel #0 $constraints
  read_spef $spef
  file delete $spef
  stage_log "$name parasitics openroad_rcx [file tail $spef]"
}
