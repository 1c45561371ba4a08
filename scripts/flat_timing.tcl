# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing and clock tree limits across levels
# -----------------------------------------------------------------------------
# FLAT_CORNER=ss|ff FLAT_TOP=galago_pea|galago_tile sta -exit scripts/flat_timing.tcl
# One corner a session. Exit 1 on a failed limit, 2 on an input that
# cannot be read.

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

set failures 0
proc result {item pass figure limit} {
  if {!$pass} {
    incr ::failures
  }
  puts [format "%-4s %-34s %12s   limit %s" [expr {$pass ? "PASS" : "FAIL"}] $item $figure $limit]
}

# =============================================================================
# Settings
# =============================================================================
set corner   [string tolower [setting FLAT_CORNER ss]]
set top      [setting FLAT_TOP galago_pea]
set tile_dir [setting FLAT_TILE_DIR build/galago_tile]
set top_dir  [setting FLAT_TOP_DIR build/galago_pea]

# Limits of the specification, in ps
set max_insertion  [setting FLAT_MAX_INSERTION_PS 650]
set max_tile_skew  [setting FLAT_MAX_TILE_SKEW_PS 60]
set max_block_skew [setting FLAT_MAX_BLOCK_SKEW_PS 120]

# Parasitics come from each level's sign-off run, one file a corner, because
# the layout flow's own extraction read clock arrivals at FF up to 16 ps
# earlier than the sign-off extraction of the same layout.
set spef_name    [string toupper $corner].spef
set tile_netlist [file join $tile_dir final.v]
set tile_spef    [setting FLAT_TILE_SPEF [file join build tile_signoff parasitics $spef_name]]
set top_netlist  [file join $top_dir final.v]
set top_spef     [setting FLAT_TOP_SPEF [file join build top_signoff parasitics $spef_name]]
set sdc_file     [setting FLAT_SDC [file join constraints ${top}_func.sdc]]
set work_dir     [setting FLAT_WORK_DIR [file join build flat_timing]]

if {$top ni {galago_pea galago_tile}} {
  stop "unknown level $top"
}
set inputs [list $tile_netlist $tile_spef $sdc_file]
if {$top eq "galago_pea"} {
  lappend inputs $top_netlist $top_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "missing $path"
  }
}
puts "flat timing of $top at [string toupper $corner]"

# =============================================================================
# Libraries and netlists
# =============================================================================
if {[catch {
  source flow/common/kit.tcl
  read_kit_liberty $corner
} message]} {
  stop "kit Liberty at $corner: $message"
}

if {[catch {
  read_verilog $tile_netlist
  if {$top eq "galago_pea"} {
    read_verilog $top_netlist
  }
  link_design $top
} message]} {
  stop "netlist: $message"
}

# Physical cells have no Liberty view and no function
set physical_cells {TAPCELL* FILLER* DECAP*}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance cell]
  if {[$cell liberty_cell] ne "NULL"} {
    continue
  }
  set master [$cell name]
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend unlinked "[get_full_name $instance] ($master)"
  }
}
result "instances without Liberty" [expr {[llength $unlinked] == 0}] [llength $unlinked] 0
foreach name [lrange $unlinked 0 9] {
  puts "     $name"
}

# =============================================================================
# Parasitics
# =============================================================================
set tiles {}
if {$top eq "galago_pea"} {
  foreach instance [get_cells -filter "ref_name == galago_tile" *] {
    set name [get_full_name $instance]
    if {![regexp {^g_tile\\?\[([0-9]+)\\?\]\.u_tile$} $name -> index]} {
      stop "tile instance with an unexpected name: $name"
    }
    lappend tiles [list $index $name]
  }
  set tiles [lsort -integer -index 0 $tiles]
  if {[llength $tiles] == 0} {
    stop "no galago_tile instance in $top"
  }
  puts "tiles: [llength $tiles]"
}

if {[catch {
  if {$top eq "galago_pea"} {
    read_spef $top_spef
    foreach tile $tiles {
      read_spef -path [lindex $tile 1] $tile_spef
    }
  } else {
    read_spef $tile_spef
  }
} message]} {
  stop "parasitics: $message"
}

# A driver whose net has no load is not routed and has no parasitics. Every
# other driver must be annotated, in full.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
array set listed {unannotated {} partially {}}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  # Loads without parasitics are indented under their driver
  if {[string match "  *" $line]} {
    continue
  }
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $name -> count kind]} {
    set section [lindex $kind 0]
    set expected($section) $count
    continue
  }
  if {$section eq ""} {
    stop "parasitic annotation report not understood: $name"
  }
  lappend listed($section) $name
}
foreach section {unannotated partially} {
  if {![info exists expected($section)] || [llength $listed($section)] != $expected($section)} {
    puts [join [lrange [split $annotation "\n"] 0 19] "\n"]
    stop "parasitic annotation report not understood ($section drivers)"
  }
}

set unannotated {}
set dangling 0
foreach name [concat $listed(unannotated) $listed(partially)] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "unannotated driver not found: $name"
  }
  set net [$pin net]
  set loads 0
  if {$net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  if {$loads <= 0} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
puts "drivers without parasitics: $expected(unannotated) unannotated,\
  $expected(partially) partially annotated, $dangling of them with no load"
result "unannotated loaded nets" [expr {[llength $unannotated] == 0}] [llength $unannotated] 0
foreach name [lrange $unannotated 0 9] {
  puts "     $name"
}

# =============================================================================
# Clock arrival reference
# =============================================================================
# The port budgets count from the mean clock arrival of the top's own
# registers, as in the top's sign-off session, where the tiles are macros,
# and as doc/integration.rst gives it to the integrator. Flat, the SDC's
# helper would take the tiles' flops into the mean too, so the session reads
# a copy of the SDC that leaves them out right after the helper is sourced.
set tile_register {^g_tile\\?\[[0-9]+\\?\]\.u_tile/}
set reference_counts {kept 0 dropped 0}

proc top_registers_only {} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    error "the SDC helper has no ::clock_arrival::latencies"
  }
  catch {rename ::clock_arrival::all_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[regexp $::tile_register [sta::get_full_name $pin]]} {
          dict incr ::reference_counts dropped
        } else {
          dict incr ::reference_counts kept
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}

file mkdir $work_dir
set session_sdc $sdc_file
if {$top eq "galago_pea"} {
  set session_sdc [file join $work_dir ${top}_func_$corner.sdc]
  set input  [open $sdc_file]
  set output [open $session_sdc w]
  set hooked 0
  foreach line [split [read $input] \n] {
    puts $output $line
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
      puts $output top_registers_only
      incr hooked
    }
  }
  close $input
  close $output
  if {$hooked != 1} {
    stop "$sdc_file sources the clock arrival helper $hooked times, expected once"
  }
}

# =============================================================================
# Constraints
# =============================================================================
# The SDC places the port budgets on the propagated tree, so the tree is
# marked as built before it is read.
set ::clock_tree_built 1
if {[catch {read_sdc $session_sdc} message]} {
  stop "constraints: $message"
}
set_propagated_clock [all_clocks]

if {$top eq "galago_pea"} {
  if {[dict get $reference_counts kept] == 0 || [dict get $reference_counts dropped] == 0} {
    stop "clock arrival reference: $reference_counts register pins kept and dropped"
  }
  foreach clock {clk hclk} {
    puts [format "reference %-5s mean arrival %.1f ps" $clock [mean_clock_arrival $clock]]
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "reference pin $key"
  }
}

# =============================================================================
# Setup and hold
# =============================================================================
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "setup TNS %.1f ps, hold TNS %.1f ps" $setup_tns $hold_tns]
result "setup worst slack" [expr {$setup_wns >= 0}] [format "%.1f ps" $setup_wns] ">= 0 ps"
result "hold worst slack"  [expr {$hold_wns >= 0}]  [format "%.1f ps" $hold_wns]  ">= 0 ps"
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# =============================================================================
# Clock insertion and skew
# =============================================================================
# Late rising arrival at every flop's clock pin, OCV derate included. The
# flops are grouped by clock and by tile, and the top's own flops form one
# group of their own.
set unclocked 0
array set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {![string is double -strict $arrival] || [llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set group top
  if {$top eq "galago_tile"} {
    set group tile
  } elseif {[regexp {^g_tile\\?\[([0-9]+)\\?\]\.u_tile/} [get_full_name $pin] -> index]} {
    set group $index
  }
  lappend arrivals($clock,$group) $arrival
}
result "flops without one clock" [expr {$unclocked == 0}] $unclocked 0

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {$high - $low}]]
}

puts [format "%-8s %-6s %7s %9s %9s %9s" clock group flops min_ps max_ps skew_ps]
set largest 0.0
set keys [lsort -dictionary [array names arrivals]]
foreach key $keys {
  lassign [split $key ,] clock group
  lassign [spread $arrivals($key)] low high skew
  puts [format "%-8s %-6s %7d %9.1f %9.1f %9.1f" $clock $group [llength $arrivals($key)] $low $high $skew]
  set largest [expr {max($largest, $high)}]
}

result "largest insertion delay" [expr {$largest <= $max_insertion}] \
  [format "%.1f ps" $largest] "$max_insertion ps"

# The far north-east tile is the last one: the top row is filled from the
# west.
if {$top eq "galago_pea"} {
  set north_east [lindex $tiles end 0]
  if {![info exists arrivals(clk,$north_east)]} {
    stop "no clocked flops in tile $north_east"
  }
  lassign [spread $arrivals(clk,$north_east)] low high skew
  result "insertion to tile $north_east (north-east)" [expr {$high <= $max_insertion}] \
    [format "%.1f ps" $high] "$max_insertion ps"
}

# Skew within each tile
set tile_groups {}
foreach key $keys {
  lassign [split $key ,] clock group
  if {$clock eq "clk" && $group ne "top"} {
    lappend tile_groups $group
  }
}
if {[llength $tile_groups] == 0} {
  stop "no tile flops on clk"
}
foreach group $tile_groups {
  lassign [spread $arrivals(clk,$group)] low high skew
  set item [expr {$group eq "tile" ? "skew within the tile" : "skew within tile $group"}]
  result $item [expr {$skew <= $max_tile_skew}] [format "%.1f ps" $skew] "$max_tile_skew ps"
}

# Skew across the block, for each clock on its own because clk and hclk are
# asynchronous
if {$top eq "galago_pea"} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set values {}
    foreach key [array names arrivals $clock,*] {
      lappend values {*}$arrivals($key)
    }
    if {[llength $values] == 0} {
      stop "no flops on $clock"
    }
    lassign [spread $values] low high skew
    result "skew across the block ($clock)" [expr {$skew <= $max_block_skew}] \
      [format "%.1f ps" $skew] "$max_block_skew ps"
  }
}

# =============================================================================
# Verdict
# =============================================================================
if {$failures > 0} {
  puts "FLAT TIMING FAIL $top [string toupper $corner]: $failures items"
  exit 1
}
puts "FLAT TIMING PASS $top [string toupper $corner]"
exit 0
