# -----------------------------------------------------------------------------
# irq_register.tcl : ECO 2 rewiring and routing from spare cells
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow galago_pea setup.tcl]
set_thread_count [setting_from_env ECO_THREADS 4]

# =============================================================================
# Settings
# =============================================================================
set start_def    [setting_from_env ECO_START_DEF [file join $root_dir build galago_pea final.def]]
set start_spares [setting_from_env ECO_START_SPARES [file join $root_dir build galago_pea spares.csv]]
set start_chains [setting_from_env ECO_START_CHAINS [file join $root_dir build galago_pea scan_chains.txt]]
set eco_dir      [setting_from_env ECO_STAGES [file join $root_dir build eco galago_pea]]

set irq_port       irq
set done_register  {u_ahb_regs.status_done$*}
set enable_register {u_ahb_regs.irq_enable$*}
set irq_clock_port hclk

# The register takes D = NAND(next DONE, next IRQ_EN), so its QN is the AND.
set eco_flop_master SDFHx1_ASAP7_75t_L
set eco_gate_master NAND2x1_ASAP7_75t_L
set eco_buffer_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set eco_next_net   eco2_irq_next_n

# The RTL register that the spare flop implements, for the equivalence
# check, which pairs registers by name
set eco_register_name u_ahb_regs.irq_q

# The changed nets route on M2 to M4, the layers that their frozen wires
# already take, so that the fix changes as few masks as it can.
set eco_bottom_layer [setting_from_env ECO_BOTTOM_LAYER M2]
set eco_top_layer    [setting_from_env ECO_TOP_LAYER M4]

# Spare buffers in series on each scan hop that the new register joins, from
# the hold read of runs/eco_2.rst: {hop count}, hop "in" ending at the new
# register's SI and "out" starting at its QN
set eco_hold_buffers [setting_from_env ECO_HOLD_BUFFERS {in 0 out 0}]

# Buffers and inverters that may stand between a register and the port
set pass_masters {BUF* INV* HB*}

file mkdir $eco_dir
set record [open [file join $eco_dir eco_record.txt] w]
proc record {text} {
  puts $::record $text
  puts "ECO: $text"
}

# =============================================================================
# Frozen layout
# =============================================================================
read_kit_lefs
read_lef $tile_lef
read_def $start_def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] has [llength $drivers] cell drivers"
  }
  return [lindex $drivers 0]
}

proc input_iterm {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] has [llength $inputs] signal inputs"
  }
  return [lindex $inputs 0]
}

proc find_single_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [string match spare_c*_low* [$net getName]]}]
}

# =============================================================================
# Port driver and the old AND
# =============================================================================
# Walk back from the port through buffers and inverters to the first gate.
set port_bterm [$block findBTerm $irq_port]
set net        [$port_bterm getNet]
set path       {}
while {1} {
  set driver [driver_of $net]
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![matches_any $master $pass_masters]} {
    break
  }
  lappend path "[$inst getName] ($master)"
  set net [[input_iterm $inst] getNet]
}
set old_gate [$driver getInst]
set cut_net  $net
record "port $irq_port driven through [join $path { <- }] <- [$old_gate getName] ([[$old_gate getMaster] getName]) on [$cut_net getName]"

set done_inst   [find_single_inst $done_register]
set enable_inst [find_single_inst $enable_register]
set gate_inputs {}
foreach iterm [$old_gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend gate_inputs [[$iterm getNet] getName]
  }
}
set register_outputs [lsort [list [[pin_net $done_inst QN] getName] [[pin_net $enable_inst QN] getName]]]
if {[lsort $gate_inputs] ne $register_outputs || [[$old_gate getMaster] getName] ne "NOR2x1_ASAP7_75t_L"} {
  error "[$old_gate getName] is not the NOR of the registers' QN ($gate_inputs, $register_outputs)"
}
if {[llength [lsearch -all -glob $path *INV*]] % 2 != 0} {
  error "an odd number of inverters stands between [$cut_net getName] and the port"
}
set done_next   [pin_net $done_inst D]
set enable_next [pin_net $enable_inst D]
record "next DONE on [$done_next getName] ([$done_inst getName]/D), next IRQ_EN on [$enable_next getName] ([$enable_inst getName]/D)"

# =============================================================================
# Spare cluster
# =============================================================================
proc clock_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set net [[input_iterm [[driver_of $net] getInst]] getNet]
  }
}

proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set clusters       [dict create]
set cluster_centre [dict create]
set channel [open $start_spares]
gets $channel header
if {$header ne "cluster,x_um,y_um,instance,cell,cell_x_um,cell_y_um,clock"} {
  error "unexpected header in $start_spares: $header"
}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] cluster x y name master
  dict set cluster_centre $cluster [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  dict lappend clusters $cluster $name
}
close $channel

# Cost: distance from the cluster's centre to both registers and to the port
set port_box   [[lindex [$port_bterm getBPins] 0] getBBox]
set port_point [list [$port_box xMin] [$port_box yMin]]
set targets    [list [centre $done_inst] [centre $enable_inst] $port_point]
set best ""
record "cluster  flop_on_hclk  nand2  distance_um"
foreach cluster [lsort [dict keys $clusters]] {
  set flops {}
  set gates {}
  foreach name [dict get $clusters $cluster] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![spare_unused $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq $eco_flop_master && [clock_root [pin_net $inst CLK]] eq $irq_clock_port} {
      lappend flops $inst
    } elseif {$master eq $eco_gate_master} {
      lappend gates $inst
    }
  }
  set cost 0
  foreach target $targets {
    incr cost [distance [dict get $cluster_centre $cluster] $target]
  }
  record [format "%-8s %-13d %-6d %.1f" $cluster [llength $flops] [llength $gates] [expr {double($cost) / $dbu}]]
  if {[llength $flops] > 0 && [llength $gates] > 0 && ($best eq "" || $cost < $best_cost)} {
    set best $cluster
    set best_cost $cost
    set best_flops $flops
    set best_gates $gates
  }
}
if {$best eq ""} {
  error "no cluster holds a free $eco_flop_master on $irq_clock_port and a free $eco_gate_master"
}

# Nearest free cells of the cluster
proc nearest {insts point} {
  set chosen ""
  foreach inst $insts {
    set cost [distance [centre $inst] $point]
    if {$chosen eq "" || $cost < $chosen_cost} {
      set chosen $inst
      set chosen_cost $cost
    }
  }
  return $chosen
}

set registers_point [list [expr {([lindex [centre $done_inst] 0] + [lindex [centre $enable_inst] 0]) / 2}] \
                          [expr {([lindex [centre $done_inst] 1] + [lindex [centre $enable_inst] 1]) / 2}]]
set flop [nearest $best_flops $registers_point]
set gate [nearest $best_gates [centre $flop]]
record "cluster $best chosen, the nearest with a free flop on $irq_clock_port and a free [string map {_ASAP7_75t_L {}} $eco_gate_master]:\
 flop [$flop getName] on [[pin_net $flop CLK] getName], gate [$gate getName]"

# =============================================================================
# Rewiring
# =============================================================================
set changed [dict create]
proc mark {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  mark [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
  record "  [$inst getName]/$pin -> [$net getName]"
}

proc cut {inst pin} {
  set iterm [$inst findITerm $pin]
  mark [$iterm getNet]
  record "  [$inst getName]/$pin cut from [[$iterm getNet] getName]"
  $iterm disconnect
}

# Interrupt register
record "rewiring:"
set next_net [odb::dbNet_create $block $eco_next_net]
reconnect $gate A  $done_next
reconnect $gate B  $enable_next
reconnect $gate Y  $next_net
reconnect $flop D  $next_net
cut $old_gate Y
reconnect $flop QN $cut_net

# Scan enable of the nearest functional flop
set nearest_flop ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $eco_flop_master || [string match spare_c* [$inst getName]]} {
    continue
  }
  set cost [distance [centre $inst] [centre $flop]]
  if {$nearest_flop eq "" || $cost < $nearest_cost} {
    set nearest_flop $inst
    set nearest_cost $cost
  }
}
reconnect $flop SE [pin_net $nearest_flop SE]
record "scan enable from [$nearest_flop getName], [microns $nearest_cost] um away"

# =============================================================================
# Scan chain
# =============================================================================
# The register enters the hclk chain at the hop that adds the least wire:
# SI takes the net of the next flop's SI, and that SI moves to the new QN.
set chains {}
set channel [open $start_chains]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain\s+(\d+)\s+\S+\s+\S+\s+(\d+)\s+(\w+)$} $line -> chain length clock]} {
    lappend chains [list $chain $length $clock]
    set members($chain) {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend members($chain) $name
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in $start_chains: $line"
  }
}
close $channel

proc unescape {name} {
  return [string map {\\ {}} $name]
}

set hop ""
foreach entry $chains {
  lassign $entry chain length clock
  if {$clock ne $irq_clock_port} {
    continue
  }
  if {[llength $members($chain)] != $length} {
    error "chain $chain lists [llength $members($chain)] flops, expected $length"
  }
  for {set index 1} {$index < $length} {incr index} {
    set previous [$block findInst [unescape [lindex $members($chain) [expr {$index - 1}]]]]
    set next     [$block findInst [unescape [lindex $members($chain) $index]]]
    if {$previous eq "NULL" || $next eq "NULL"} {
      error "chain $chain names a flop missing from the layout at position $index"
    }
    set driver [[driver_of [pin_net $next SI]] getInst]
    set cost [expr {[distance [centre $driver] [centre $flop]] + [distance [centre $flop] [centre $next]] \
                    - [distance [centre $driver] [centre $next]]}]
    if {$hop eq "" || $cost < $hop_cost} {
      set hop [list $chain $index $previous $next]
      set hop_cost $cost
    }
  }
}
if {$hop eq ""} {
  error "no chain on $irq_clock_port in $start_chains"
}
lassign $hop chain index previous next
record "chain $chain: [$flop getName] enters between [$previous getName] and [$next getName]\
 (position $index), adding [microns $hop_cost] um"

# Spare buffers in series on the hops, when the hold read asks for them
set buffers {}
foreach inst [dict get $clusters $best] {
  set inst [$block findInst $inst]
  if {[matches_any [[$inst getMaster] getName] $eco_buffer_masters] && [spare_unused $inst]} {
    lappend buffers $inst
  }
}
set used_buffers {}
proc take_buffer {} {
  if {[llength $::buffers] == 0} {
    error "cluster $::best has no free buffer left for hold"
  }
  set inst [nearest $::buffers [centre $::flop]]
  set ::buffers [lsearch -all -inline -not -exact $::buffers $inst]
  lappend ::used_buffers $inst
  return $inst
}

set in_net [pin_net $next SI]
for {set count 0} {$count < [dict get $eco_hold_buffers in]} {incr count} {
  set buffer [take_buffer]
  set buffered [odb::dbNet_create $block eco2_scan_in_$count]
  reconnect $buffer A $in_net
  reconnect $buffer Y $buffered
  set in_net $buffered
}
reconnect $flop SI $in_net

set out_net $cut_net
for {set count 0} {$count < [dict get $eco_hold_buffers out]} {incr count} {
  set buffer [take_buffer]
  set buffered [odb::dbNet_create $block eco2_scan_out_$count]
  reconnect $buffer A $out_net
  reconnect $buffer Y $buffered
  set out_net $buffered
}
reconnect $next SI $out_net

# Chain record with the new register
set channel [open [file join $eco_dir scan_chains.txt] w]
foreach entry $chains {
  lassign $entry number length clock
  set names $members($number)
  if {$number == $chain} {
    set names [linsert $names $index [$flop getName]]
  }
  set line [regsub {^(chain\s+\d+\s+\S+\s+\S+\s+)\d+} "chain $number scan_in\[$number\] scan_out\[$number\] $length $clock" \
    "\\1[llength $names]"]
  puts $channel $line
  foreach name $names {
    puts $channel "  $name"
  }
}
close $channel

set channel [open [file join $eco_dir register_names.txt] w]
puts $channel "[$flop getName] $eco_register_name"
close $channel

# Used spare cells, for the spare list of the ECO top
set used [list $flop $gate {*}$used_buffers]
set channel [open [file join $eco_dir spares_used.txt] w]
foreach inst $used {
  puts $channel [$inst getName]
}
close $channel
record "spare cells used: [join [lmap inst $used {$inst getName}] {, }]"

# =============================================================================
# Routing of the changed nets alone
# =============================================================================
# Every other signal net is held as special wiring, which the router takes as
# fixed, so that no neighbour is ripped up. Its shapes are copied from the
# frozen wires, vias by their origin.
set changed_nets [lsort [dict keys $changed]]
set channel [open [file join $eco_dir changed_nets.txt] w]
foreach name $changed_nets {
  puts $channel $name
}
close $channel
record "changed nets [llength $changed_nets]: [join $changed_nets {, }]"

proc wire_layers {wire} {
  set layers {}
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

set old_layers [dict create]
set old_length [dict create]
foreach name $changed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  dict set old_length $name 0
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      dict set old_layers $layer 1
    }
    dict set old_length $name [$wire getLength]
    odb::dbWire_destroy $wire
  }
}
record "layers of the frozen wires of the changed nets: [lsort [dict keys $old_layers]]"

set held 0
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
record "held nets $held"

set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -output_drc [file join $eco_dir route_drc.rpt] -droute_end_iter $route_iterations

set new_layers [dict create]
record "net  wire_um_2.0  wire_um_eco  layers"
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "changed net $name has no route"
  }
  set layers [lsort [wire_layers $wire]]
  foreach layer $layers {
    dict set new_layers $layer 1
  }
  record [format "%-16s %8s %8s  %s" $name [microns [dict get $old_length $name]] \
    [microns [$wire getLength]] [join $layers { }]]
}
record "layers of the new wires: [lsort [dict keys $new_layers]]"

# The changed nets go out alone: the final stage splices them into the
# frozen DEF.
write_def [file join $eco_dir routed.def]
close $record
