# -----------------------------------------------------------------------------
# setup.tcl : galago_tile settings by flow stage
# -----------------------------------------------------------------------------
set design    galago_tile
set root_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir  [file join $root_dir flow]

foreach library {kit stage reports} {
  source [file join $flow_dir common $library.tcl]
}

# =============================================================================
# Inputs and outputs
# =============================================================================
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist_file [setting_from_env TILE_NETLIST [file join $root_dir build synth galago_tile synth.v]]
set sdc_file     [setting_from_env TILE_SDC     [file join $root_dir constraints galago_tile_func.sdc]]
set stage_dir    [setting_from_env TILE_STAGES  [file join $root_dir build galago_tile]]
set report_dir   [file join $stage_dir reports]
set abstract_dir [file join $stage_dir abstract]

set thread_count 6

# =============================================================================
# Floorplan
# =============================================================================
# Die from the first synthesis (7,908 um2, 13,154 flops) with every flop
# counted as its scan twin (8,866 um2). At 68% with 5% margin that needs
# 13,690 um2 of core. Both sides are multiples of the 5.4 um strap pitch, and
# so of the site and the row, and the core below (14,235 um2) gives 62.3%.
set die_width    124.2
set die_height   118.8
set core_margin  1.08

# Taps in a checkerboard every 25 um keep every cell within about 13 um of a
# tap along both of its wells, well inside the kit's 30 um.
set tap_distance 25

# =============================================================================
# Pins
# =============================================================================
set operand_ports {act_* wgt_* cfg_*}
set drain_ports   {drain_* bank_update}
set control_ports {rst_n scan_*}
set clock_port    clk

# West pins stay on M4, clear of the M6 straps that carry the supply pins
set pin_layers_horizontal_edge {M3 M5}
set pin_layers_vertical_edge   {M4}

# rst_n and scan pins stay within this distance of the clock pin
set control_pin_span 8.0

# =============================================================================
# Routing layers
# =============================================================================
set signal_layers M2-M6
set clock_layers  M4-M6

# =============================================================================
# Power grid
# =============================================================================
set strap_pitch 5.4

# =============================================================================
# Scan
# =============================================================================
set scan_enable_port scan_en

# =============================================================================
# Placement
# =============================================================================
set place_density 0.70

# Regions of the scripted slices, as fractions of the core {x0 y0 x1 y1}.
# The band below 0.27 is left to the buffers, decoder and index generator in
# the west and drain_pack in the east.
set multiplier_region {0.00 0.27 0.24 1.00}
set bank_region       {0.28 0.27 1.00 1.00}
