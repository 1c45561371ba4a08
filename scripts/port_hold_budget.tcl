# -----------------------------------------------------------------------------
# port_hold_budget.tcl : hold requirement of each input interface
# -----------------------------------------------------------------------------
# HOLD_CORNER=ss|ff HOLD_TOP_DIR=build/galago_pea sta -exit scripts/port_hold_budget.tcl
# One corner a session. Exit 2 on an input that cannot be read.

set root_dir [file dirname [file dirname [file normalize [info script]]]]
cd $root_dir
package require json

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

set corner   [string tolower [setting HOLD_CORNER ss]]
set top_dir  [setting HOLD_TOP_DIR build/galago_pea]
set tile_dir [setting HOLD_TILE_VIEWS build/galago_tile/views]
set spef     [setting HOLD_SPEF [file join $top_dir 7_final_rcx.spef]]
set sdc_file [file join constraints galago_pea_func.sdc]
set work_dir [setting HOLD_WORK_DIR [file join build port_hold]]
file mkdir $work_dir

# One bit of each input interface
set samples {
  lane_data   {act_data[0]}
  lane_valid  {act_valid[0]}
  weight_data {wgt_data[0]}
  weight_valid wgt_valid
  drain_ready drain_ready
  ahb_data    {hwdata[0]}
  ahb_control hsel
}

# =============================================================================
# Design
# =============================================================================
if {[catch {
  source flow/common/kit.tcl
  read_kit_liberty $corner
  read_liberty [file join $tile_dir galago_tile_$corner.lib]
  read_verilog [file join $top_dir final.v]
  link_design galago_pea
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} message]} {
  stop $message
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Reference register of each clock, nearest the mean arrival
array set reference {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set reference($clock) $::clock_arrival::chosen($key)
}
foreach clock {clk hclk} {
  if {![info exists reference($clock)]} {
    stop "no reference register for $clock"
  }
  set mean($clock) [mean_clock_arrival $clock]
}

# =============================================================================
# Requirement of each sample
# =============================================================================
# The data path from the port must be longer than the capture register's
# late clock arrival, plus uncertainty and hold time, less the reference
# register's early arrival, from which the minimum input delay counts.
puts [format "%-13s %-12s %-6s %7s %7s %7s %7s %7s %7s %8s %7s %6s %7s" \
  interface port clock mean_ps ref_off derate distance hold_ps uncert required path_ps cells slack]
foreach {interface port} $samples {
  set report [file join $work_dir hold_$corner.json]
  report_checks -path_delay min -from [get_ports $port] -format json > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  # The report may open with the timer's warnings
  set text [string range $text [string first "\{" $text] end]
  set checks [dict get [json::json2dict $text] checks]
  if {[llength $checks] != 1} {
    stop "no hold path from $port"
  }
  set check [lindex $checks 0]
  foreach key {endpoint target_clock data_arrival_time required_time margin slack source_path} {
    if {![dict exists $check $key]} {
      stop "hold report of $port has no $key"
    }
  }
  set clock [dict get $check target_clock]
  set end_cell [get_cells -of_objects [get_pins [dict get $check endpoint]]]
  set capture_clock_pin [get_pins -of_objects $end_cell -filter "is_clock==1"]
  set late  [get_property $capture_clock_pin arrival_max_rise]
  set early [get_property $capture_clock_pin arrival_min_rise]
  set middle [expr {($early + $late) / 2}]
  set reference_early [get_property $reference($clock) arrival_min_rise]
  set required [ps [dict get $check required_time]]
  set arrival  [ps [dict get $check data_arrival_time]]
  set slack    [ps [dict get $check slack]]
  set uncertainty 8.0

  set hold_cells {}
  foreach point [dict get $check source_path] {
    if {[dict exists $point instance] && [string match hold* [dict get $point instance]]} {
      lappend hold_cells [dict get $point instance]
    }
  }
  set hold_time [ps [dict get $check margin]]
  puts [format "%-13s %-12s %-6s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f %7.1f %6d %7.1f" \
    $interface $port $clock $mean($clock) [expr {$mean($clock) - $reference_early}] \
    [expr {$late - $middle}] [expr {$middle - $mean($clock)}] $hold_time $uncertainty \
    [expr {$required - $reference_early}] [expr {$arrival - $reference_early}] \
    [llength [lsort -unique $hold_cells]] $slack]
}
exit 0
