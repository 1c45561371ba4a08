# -----------------------------------------------------------------------------
# scan_hops.tcl : every hop of the scan chains with its clock branches
# -----------------------------------------------------------------------------
# Writes one line a hop of a routed level's scan chains: the launching and
# capturing flop, the clock cells from each flop's clock pin up to the clock
# port, the hold cells between them, the early clock arrival at the launch
# and late clock arrivals at both flops at FF on the extracted wires, and the
# hold slack at the capture's scan input. scripts/scan_hop_classes.py classifies
# the lines.
#
# Settings from the environment:
#   HOPS_LEVEL   galago_tile or galago_pea
#   HOPS_STAGE   stage database to read (7_final)
#   HOPS_SPEF    parasitics of that database
#   HOPS_OUT     CSV file to write
# and the level's own settings (TILE_STAGES, TOP_STAGES, TILE_ABSTRACT).

foreach name {HOPS_LEVEL HOPS_STAGE HOPS_SPEF HOPS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_hops: $name is not set"
  }
}
set level $::env(HOPS_LEVEL)
source [file join [file dirname [info script]] .. flow $level setup.tcl]

set ::clock_tree_built 1
if {$level eq "galago_pea"} {
  load_top_stage $::env(HOPS_STAGE) ff
} else {
  load_stage $::env(HOPS_STAGE) ff
}
read_spef $::env(HOPS_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock cells from a flop's clock pin up to the port, nearest first, clock
# gates as gate:NAME and the port last as port:NAME
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        error "scan_hops: clock net [$net getName] has no driver"
      }
      lappend path "port:[[lindex $bterms 0] getName]"
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      lappend path "gate:[$cell getName]"
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend path [$cell getName]
      set net [[$cell findITerm A] getNet]
    } else {
      error "scan_hops: clock of [$inst getName] passes through $master"
    }
  }
  return [join $path ";"]
}

# Early and late rising arrival at a clock pin, in ps
proc clock_arrival {pin_name} {
  with_output_to_variable report [list report_arrival -digits 3 [get_pins $pin_name]]
  if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
    error "scan_hops: no rising clock arrival at $pin_name"
  }
  return [list $early $late]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells between a scan input and the launching flop, walked back from the
# scan input: hold cells (hold*) and any other buffer or inverter
proc cells_before {capture launch} {
  set hold 0
  set other 0
  set net [[$capture findITerm SI] getNet]
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list $hold $other port]
    }
    set cell [$driver getInst]
    if {$launch ne "NULL" && $cell eq $launch} {
      return [list $hold $other flop]
    }
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list $hold $other [$cell getName]]
    }
    if {[string match hold* [$cell getName]]} {
      incr hold
    } else {
      incr other
    }
    set net [[$cell findITerm A] getNet]
  }
}

set chain_file [file join $stage_dir scan_chains.txt]
set channel [open $chain_file]
set chains {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain (\d+)} $line -> number]} {
    set chain $number
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string trim $line]
  }
}
close $channel
if {[dict size $chains] == 0} {
  error "scan_hops: no chain in $chain_file"
}

set out [open $::env(HOPS_OUT) w]
puts $out "chain,position,launch,capture,launch_clock,capture_clock,hold_cells,other_buffers,reached,launch_early_ps,launch_late_ps,capture_early_ps,capture_late_ps,slack_ps,distance_um"
set hops 0
dict for {chain flops} $chains {
  set previous "NULL"
  set position 0
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan_hops: no instance $name"
    }
    lassign [cells_before $inst $previous] hold other reached
    if {$previous ne "NULL" && $reached ne "flop"} {
      error "scan_hops: scan input of $name is not driven from [$previous getName] ($reached)"
    }
    lassign [clock_arrival "$name/CLK"] capture_early capture_late
    set slack [get_property [get_pins "$name/SI"] slack_min]
    if {$previous eq "NULL"} {
      set launch_name "scan_in\[$chain\]"
      set launch_clock ""
      set launch_early ""
      set launch_late ""
      set distance ""
    } else {
      set launch_name [$previous getName]
      set launch_clock [clock_path $previous]
      lassign [clock_arrival "$launch_name/CLK"] launch_early launch_late
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set distance [format %.2f [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
    }
    puts $out [join [list $chain $position $launch_name $name $launch_clock [clock_path $inst] \
      $hold $other $reached $launch_early $launch_late $capture_early $capture_late [format %.2f $slack] $distance] ,]
    set previous $inst
    incr position
    incr hops
  }
}
close $out
stage_log "scan_hops: $hops hops of [dict size $chains] chains in $::env(HOPS_OUT)"
