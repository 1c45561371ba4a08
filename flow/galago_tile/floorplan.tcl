# -----------------------------------------------------------------------------
# floorplan.tcl : galago_tile outline, rows, taps and pins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

read_kit_lefs
read_kit_liberty ss
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
set_kit_parasitics
apply_kit_dont_use

# =============================================================================
# Outline and rows
# =============================================================================
set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source [kit_file openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Taps
# =============================================================================
tapcell -distance $tap_distance -tapcell_master $kit_tap_master -endcap_master $kit_tap_master

# =============================================================================
# Pins
# =============================================================================
set block [ord::get_db_block]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port matches $patterns"
  }
  return $names
}

set operand_pins [ports_matching $operand_ports]
set drain_pins   [ports_matching $drain_ports]
set control_pins [ports_matching $control_ports]

# Every port must belong to exactly one group
set grouped [concat $operand_pins $drain_pins $control_pins $clock_port]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set count [llength [lsearch -all -exact $grouped $name]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$count != 1} {
    error "port $name is in $count pin groups"
  }
}

# Clock in the middle of the west edge
set clock_y [expr {$die_height / 2.0}]
place_pin -pin_name $clock_port -layer [lindex $pin_layers_vertical_edge 0] \
  -location [list 0 $clock_y] -force_to_die_boundary

# Operands west of the middle of the south edge, drain east of it
set middle_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names $operand_pins -region bottom:0-$middle_x
set_io_pin_constraint -pin_names $drain_pins   -region bottom:$middle_x-$die_width

# Reset and scan beside the clock
set control_low  [expr {$clock_y - $control_pin_span}]
set control_high [expr {$clock_y + $control_pin_span}]
set_io_pin_constraint -pin_names $control_pins -region left:$control_low-$control_high

place_pins -hor_layers $pin_layers_vertical_edge -ver_layers $pin_layers_horizontal_edge \
  -corner_avoidance 2.0

# A speed grade takes the pins of the 1.2 GHz layout, so that both macros
# share one abstract
if {$pin_reference_def ne {}} {
  source [file join $flow_dir common pins.tcl]
  stage_log "pins: [copy_pins_from_def $pin_reference_def] copied from $pin_reference_def"
}

save_stage 1_floorplan
report_stage_area 1_floorplan
