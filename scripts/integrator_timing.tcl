# -----------------------------------------------------------------------------
# integrator_timing.tcl : galago_pea port slack from its views or layout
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
set session     [setting PORT_SESSION views]
set corner      [string tolower [setting PORT_CORNER ss]]
set views_dir   [setting PORT_VIEWS build/galago_pea/views]
set layout_dir  [setting PORT_LAYOUT build/galago_pea]
set tile_views  [setting PORT_TILE_VIEWS build/galago_tile/views]
set signoff_dir [setting PORT_SIGNOFF build/top_signoff]
set spef_file   [setting PORT_SPEF [file join $signoff_dir parasitics [string toupper $corner].spef]]
set sdc_file    [setting PORT_SDC constraints/galago_pea_func.sdc]
set work_dir    [setting PORT_DIR build/handoff/integrator]
set design      galago_pea

if {$session ni {views layout}} {
  stop "unknown session $session, expected views or layout"
}
file mkdir $work_dir
puts "port timing of $design from its $session at [string toupper $corner]"

if {[catch {source flow/common/kit.tcl} message]} {
  stop "kit: $message"
}
# The kit's Liberty times some cells from an output pin
suppress_message STA 1212

# =============================================================================
# Port groups
# =============================================================================
set port_groups {
  act    in  {act_valid* act_data*}
  act    out {act_ready*}
  weight in  {wgt_valid wgt_data*}
  weight out {wgt_ready}
  drain  in  {drain_ready}
  drain  out {drain_valid drain_data* drain_tile* drain_last}
  ahb    in  {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}
  ahb    out {hrdata* hreadyout hresp irq}
  scan   in  {scan_en scan_in*}
  scan   out {scan_out*}
}

# =============================================================================
# Block views in a wrapper
# =============================================================================
# Every pin of the abstract becomes a port of the wrapper of the same name,
# so the SDC below names the block's pins directly.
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
  # The port driver of the budgets is a kit cell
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

# =============================================================================
# Integrator's constraints
# =============================================================================
# Port budgets in ps, by clock. Each counts from the mean clock arrival at
# the block's port registers that the top's sign-off reports for this corner.
set budgets {
  clk   320  {act_valid* act_data* act_ready* wgt_valid wgt_data* wgt_ready}
  clk   360  {drain_ready drain_valid drain_data* drain_tile* drain_last}
  hclk 1100  {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
}
set clk_scan_budget  334
set hclk_scan_budget 1000

proc signoff_arrival {clock} {
  global corner signoff_dir
  package require json
  set path [file join $signoff_dir report.json]
  if {![file readable $path]} {
    stop "missing $path"
  }
  set channel [open $path]
  set report [::json::json2dict [read $channel]]
  close $channel
  set key clock_arrival_${clock}_func_[string toupper $corner]_ns
  if {![dict exists $report figures $key]} {
    stop "$path has no figure $key"
  }
  return [expr {1000.0 * [dict get $report figures $key]}]
}

proc budget_ports {clock budget arrival inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$arrival + $budget}] $inputs
    set_input_delay -clock $clock -min $arrival $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$budget - $arrival}] $outputs
    set_output_delay -clock $clock -min [expr {-$arrival}] $outputs
  }
}

proc constrain_views {} {
  global budgets clk_scan_budget hclk_scan_budget

  create_clock -name clk  -period 833  [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
  # Propagated, so that the views' own clock tree delay stands. Ideal clocks
  # would take it out of every arc.
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 20 [all_clocks]
  set_clock_uncertainty -hold  8  [all_clocks]
  set_case_analysis 0 [get_ports scan_en]

  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
  set_load 5  [all_outputs]
  set_load 10 [get_ports {hrdata* hreadyout hresp irq}]

  # PORT_ARRIVAL_CLK and PORT_ARRIVAL_HCLK replace the report's figures
  foreach clock {clk hclk} {
    set arrival($clock) [setting PORT_ARRIVAL_[string toupper $clock] [signoff_arrival $clock]]
    puts [format "budget reference %-4s %.1f ps after the pin" $clock $arrival($clock)]
  }
  foreach {clock budget patterns} $budgets {
    budget_ports $clock $budget $arrival($clock) \
      [get_ports -quiet -filter "direction == input" $patterns] \
      [get_ports -quiet -filter "direction == output" $patterns]
  }

  # The last chain is the top's own hclk chain, and scan_en is timed on both
  # clocks.
  set hclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
  set clk_in  {}
  set clk_out {}
  for {set chain 0} {$chain < $hclk_chain} {incr chain} {
    lappend clk_in  [get_ports "scan_in\[$chain\]"]
    lappend clk_out [get_ports "scan_out\[$chain\]"]
  }
  budget_ports clk $clk_scan_budget $arrival(clk) $clk_in $clk_out
  budget_ports hclk $hclk_scan_budget $arrival(hclk) \
    [get_ports "scan_in\[$hclk_chain\]"] [get_ports "scan_out\[$hclk_chain\]"]
}

# =============================================================================
# Block layout, as in the top's sign-off session
# =============================================================================
proc read_layout {} {
  global corner design layout_dir tile_views spef_file sdc_file
  set def [file join $layout_dir final.def]
  set tile_lef [file join $tile_views galago_tile.lef]
  set tile_lib [file join $tile_views galago_tile_$corner.lib]
  foreach path [list $def $tile_lef $tile_lib $spef_file $sdc_file] {
    if {![file readable $path]} {
      stop "missing $path"
    }
  }
  read_kit_lefs
  read_lef $tile_lef
  read_kit_liberty $corner
  read_liberty $tile_lib
  read_def $def
  read_spef $spef_file
  puts "layout: $def with $spef_file"

  # The SDC places the port budgets on the propagated tree
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  foreach clock {clk hclk} {
    puts [format "budget reference %-4s %.1f ps mean arrival" $clock [mean_clock_arrival $clock]]
  }

  # The budgets are set on the register nearest the mean, and the timer
  # launches and captures them at its derated arrival.
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts [format "budget register %-4s %s early %.1f ps late %.1f ps" [lindex [split $key ,] 0] \
      [get_full_name $pin] [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise]]
  }
}

if {[catch {
  if {$session eq "views"} {
    read_views
    constrain_views
  } else {
    read_layout
  }
} message]} {
  stop "$session: $message"
}

# =============================================================================
# Worst slack of each port group
# =============================================================================
# Setup and hold are both written, and the comparison reads setup at SS and
# hold at FF.
set table [file join $work_dir ${session}_$corner.tsv]
set members [open [file join $work_dir ${session}_${corner}_ports.tsv] w]
set channel [open $table w]
puts $channel [join {group direction check slack_ps startpoint endpoint} \t]
foreach {group direction patterns} $port_groups {
  set ports [get_ports -quiet -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $patterns]
  if {[llength $ports] == 0} {
    stop "no $direction port matches $patterns"
  }
  foreach port $ports {
    puts $members [join [list $group $direction [get_full_name $port]] \t]
  }
  foreach {check side} {setup max hold min} {
    set through [expr {$direction eq "in" ? "-from" : "-to"}]
    set ends [find_timing_paths $through $ports -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      set row [list $group $direction $check untimed - -]
    } else {
      set worst [lindex $ends 0]
      set row [list $group $direction $check [format %.1f [sta::time_sta_ui [$worst slack]]] \
                 [get_full_name [get_property $worst startpoint]] \
                 [get_full_name [get_property $worst endpoint]]]
    }
    puts $channel [join $row \t]
    puts [format "%-7s %-4s %-6s %9s  %s -> %s" {*}$row]
  }
}
close $channel
close $members
puts "written $table"
