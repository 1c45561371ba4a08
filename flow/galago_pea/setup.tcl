# -----------------------------------------------------------------------------
# setup.tcl : galago_pea settings by flow stage
# -----------------------------------------------------------------------------
set design    galago_pea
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

set netlist_file [setting_from_env TOP_NETLIST [file join $root_dir build synth galago_pea synth.v]]
set sdc_file     [setting_from_env TOP_SDC     [file join $root_dir constraints galago_pea_func.sdc]]
set stage_dir    [setting_from_env TOP_STAGES  [file join $root_dir build galago_pea]]
set tile_dir     [setting_from_env TILE_ABSTRACT [file join $root_dir build galago_tile abstract]]
set report_dir   [file join $stage_dir reports]

set tile_master  galago_tile
set tile_lef     [file join $tile_dir galago_tile.lef]
set tile_lib_ss  [file join $tile_dir galago_tile_ss.lib]
set tile_lib_ff  [file join $tile_dir galago_tile_ff.lib]

set thread_count 4

# =============================================================================
# Floorplan
# =============================================================================
# Block outline for the tile outline of flow/galago_tile/setup.tcl
# (124.2 x 118.8 um), 1.30:1. Both sides are whole multiples of the 10.8 um
# mesh pitch, which is also a whole number of sites, rows and M8/M9 tracks.
set die_width    561.6
set die_height   432.0
set mesh_pitch   10.8

# Tile array, three rows of four
set tile_rows    3
set tile_columns 4

# Bands and channels. Channels are the largest gap that keeps every tile
# origin on the common grid of the routing tracks.
# The array sits against the north edge, and the south band takes the height
# that the outline leaves, at least the 40 um that its cells need.
set south_band_height 40.0
set west_band_width   14.0
set channel_max       12.0

# Keep-out around each tile, as placement blockage and row cut
set tile_halo    1.08

set tap_distance 25

# =============================================================================
# Pins
# =============================================================================
set lane_width      64
set clock_port      clk
set weight_ports    {wgt_valid wgt_ready wgt_data*}
set drain_ports     {drain_valid drain_ready drain_data* drain_tile* drain_last}
set ahb_ports       {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
set control_ports   {rst_n scan_en scan_in* scan_out*}

set pin_layers_horizontal_edge {M5 M3}
set pin_layers_vertical_edge   {M4 M6}

# West edge spans from the south-west corner, in um
set control_pin_span {1.0 38.0}
set ahb_pin_span     {40.0 130.0}

# =============================================================================
# Routing layers
# =============================================================================
set signal_layers M2-M7
set clock_layers  M4-M7

# =============================================================================
# Power grid
# =============================================================================
# Bump pads of each rail, in um
set bump_width 16.0
set bump_pitch 50.0

# Via cut pitch for the straps above M6, against the deck's cut spacing
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Resistance of M8 and M9 in kohm/um, from the kit's extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# =============================================================================
# Placement
# =============================================================================
set place_density 0.60
