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
set tile_dir     [setting_from_env TILE_ABSTRACT [file join $root_dir build galago_tile views]]
set report_dir   [file join $stage_dir reports]

set tile_master  galago_tile
set tile_lef     [file join $tile_dir galago_tile.lef]
set tile_lib_ss  [file join $tile_dir galago_tile_ss.lib]
set tile_lib_ff  [file join $tile_dir galago_tile_ff.lib]

set thread_count 6

# =============================================================================
# Floorplan
# =============================================================================
# Block outline for the tile outline of flow/galago_tile/setup.tcl
# (97.2 x 145.8 um) and seven tiles in two rows of four, 453.6 x 345.6 um
# (1.31:1). Both sides are whole multiples of the 10.8 um mesh pitch, which
# is also a whole number of sites, rows and M8/M9 tracks. The width takes the
# west band, four columns with their channels and the margins. The height
# takes the south band, two rows with one channel and the margins.
set die_width    453.6
set die_height   345.6
set mesh_pitch   10.8

# Tile array, rows of four from the south, the last row partly filled. The
# tile count is taken from the netlist.
set tile_columns 4

# x of each column's clock spine in um, west first: column 0's in the west
# band, each other column's in the middle of the channel west of it. The
# clock tree hangs the registers of each part of the band, cut at the
# spines, on a tap at the spine's trunk node (cts.tcl), and the scan stitch
# groups the registers without a clock gate by the same parts.
proc spine_positions {block} {
  set dbu   [$block getDbUnitsPerMicron]
  set lefts [dict create]
  set width 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
      dict set lefts $index [expr {double([lindex [$inst getOrigin] 0]) / $dbu}]
      set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    }
  }
  if {[dict size $lefts] < $::tile_columns} {
    error "spine_positions: [dict size $lefts] tiles for $::tile_columns columns"
  }
  set channel [expr {[dict get $lefts 1] - [dict get $lefts 0] - $width}]
  set margin  [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set spines  [list [expr {($margin + [dict get $lefts 0] - $channel) / 2}]]
  for {set column 1} {$column < $::tile_columns} {incr column} {
    lappend spines [expr {[dict get $lefts $column] - $channel / 2}]
  }
  return $spines
}

# Band part (column) of a point at x um
proc spine_column {spines x} {
  set column 0
  while {$column + 1 < [llength $spines] && $x >= [lindex $spines [expr {$column + 1}]]} {
    incr column
  }
  return $column
}

# Bands and channels. Channels are the largest gap that keeps every tile
# origin on the common grid of the routing tracks.
# The array sits against the north edge, and the south band takes the height
# that the outline leaves, about 40 um from the die edge.
set south_band_height 39.0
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
# Clock tree
# =============================================================================
# Trunk and spine buffers every clock_step or less. The tap buffer is sized
# for a tile view without a tree, whose clock pin takes 1.3 pF.
set clock_root_cell        BUFx24_ASAP7_75t_L
set clock_buffer_cell      BUFx12f_ASAP7_75t_L
set clock_tap_cell         BUFx24_ASAP7_75t_L
set clock_delay_cell       BUFx4_ASAP7_75t_L
set clock_tree_cells       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_step             100.0
# Each leaf of the register and gate trees is a sink group that the tap
# balance pads on its own, with buffers that carry the clock at full rate.
# Leaves of up to 32 sinks gave 112 groups and 230 delay buffers, against
# 125 and 252 with 24 (runs/top_place_7.rst, section 3).
set clock_cluster_size     32
set clock_cluster_diameter 40.0
set register_skew_ps       30.0

# Clock wires are estimated on M5, nearer the routed trunk than the kit's
# default.
set clock_estimate_layer   M5

# Sink groups are balanced to within tap_balance_ps, in at most
# balance_rounds rounds of delay buffers of about delay_step_ps each.
set tap_balance_ps         10.0
set delay_step_ps          24.0
set balance_rounds         5

# Hold is repaired at SS and FF on the global routes and again on the
# extracted wires, not after the tree, whose estimated clock wires misjudged
# the skew between gated branches by tens of ps. The 5 ps margin covers the
# step from the global-route estimate to the extracted wires. The routed
# rounds price most nets by a quick estimate, which read hold up to 7 ps
# better than the final extraction, so they aim at 10 ps.
set hold_margin            5.0
set routed_hold_margin     10.0

# The ECO stage repairs hold at FF on the sign-off extraction. Its timer
# takes another register as the port budgets' reference than sign-off's
# does, 7 ps later at FF on the scan inputs, so the ECO aims at 12 ps.
set eco_hold_margin        12.0

# Hold repair takes the kit's hold buffers, each worth two to three BUFx2,
# and pads no end that already meets the margin.
set hold_cells             {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_args              {-hold_missed_only}

proc repair_hold {cells args} {
  unset_dont_use $cells
  repair_timing -hold {*}$args
  set_dont_use $cells
}

# Setup is repaired on the routes with 15 ps in hand, because the detailed
# routes of the drain_ready input came 17 ps slower than their global-route
# estimate.
set setup_margin           15.0
set post_cts_corners       {ss ff}

# =============================================================================
# Routing
# =============================================================================
# M2 and above, as in the tile, so that no M1 wire meets a cell's V0
set route_bottom_layer     M2
set route_top_layer        M7
set route_iterations       64

# Fill, without decaps, in both Vt flavours of the rows
set fill_cells             {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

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
# Scan
# =============================================================================
# The top's own chains follow the tiles' chains on the scan ports: two on
# clk (2N and 2N+1) and one on hclk (2N+2), N being the tile count.
set scan_enable_port scan_en
set scan_clock_chains {clk 2 hclk 1}

# Strip height of the chain order, four rows of cells, and the multiples of
# it that the stitch tries within each clock group
set scan_strip_height 1.08
set scan_strip_rows   {1 2 3 4 6 8 12}

# First stage of the sync_2ff and reset_sync wrappers
set sync_first_stage {*stage1*}

# scan_en is left free in the layout flow, so that setup and hold of the
# shift paths are repaired with the functional ones and the enable gets its
# buffer tree. Sign-off holds it at 0 in the functional mode and times it
# in the shift mode.
set flow_free_ports $scan_enable_port

# =============================================================================
# Placement
# =============================================================================
set place_density 0.60

# =============================================================================
# Stage loading
# =============================================================================
# The SDC times scan_en against both clocks. With the enable left free, its
# hclk budget would reach the clk flops and its clk budget the hclk flops,
# and the 800 ps crossing bound would then bind on both. The flow cuts these
# two paths, because sign-off holds scan_en by case analysis in the
# functional mode and times shift in its own mode. Within a domain the
# enable gets the 5 ns of a shift cycle for setup, six clk periods and two
# hclk periods, with hold kept on the launching edge.
proc read_top_sdc {} {
  read_sdc $::sdc_file
  free_flow_ports
  set scan_enable [get_ports $::scan_enable_port]
  set_false_path -from [get_clocks hclk] -through $scan_enable -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks hclk]
  foreach {clock cycles} {clk 6 hclk 2} {
    set_multicycle_path -setup $cycles -from [get_clocks $clock] -through $scan_enable -to [get_clocks $clock]
    set_multicycle_path -hold [expr {$cycles - 1}] -from [get_clocks $clock] -through $scan_enable \
      -to [get_clocks $clock]
  }
}

# As load_stage, with the tile's view of each corner read beside the kit's
proc load_top_stage {name corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_kit_liberty $corner $corner
      read_liberty -corner $corner [file join $::tile_dir galago_tile_$corner.lib]
    }
  } else {
    read_kit_liberty $corners
    read_liberty [file join $::tile_dir galago_tile_$corners.lib]
  }
  set database [file join $::stage_dir $name.odb]
  if {![file exists $database]} {
    error "stage $name has not been run: $database missing"
  }
  read_db $database
  read_top_sdc
  set_kit_parasitics
  apply_kit_dont_use
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  stage_log "loaded $name at [join $corners { and }]"
}

# =============================================================================
# Spare cells
# =============================================================================
# One cluster builds a fix of four registers and about sixteen gates in the
# register decode, status and control: NAND3, NAND and NOR for address
# decode, AOI22 and OAI22 for read data selects, AOI and OAI for enables and
# flags, XOR and XNOR for a counter bit, and two buffer strengths to drive a
# leg out of the cluster.
set spare_mix {
  SDFHx1_ASAP7_75t_L   4
  NAND3x1_ASAP7_75t_L  2
  NAND2x1_ASAP7_75t_L  4
  NOR2x1_ASAP7_75t_L   4
  INVx1_ASAP7_75t_L    4
  AOI22x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
  AOI21x1_ASAP7_75t_L  2
  OAI21x1_ASAP7_75t_L  2
  XOR2x1_ASAP7_75t_L   1
  XNOR2x1_ASAP7_75t_L  1
  BUFx2_ASAP7_75t_L    2
  BUFx4_ASAP7_75t_L    1
}
set spare_tie_cell     TIELOx1_ASAP7_75t_L
set spare_clock_pin    CLK
set spare_tie_fanout   12
set spare_cluster_rows 4

# Eight clusters of 35 cells are 0.9% of the top's 30,500 placed cells:
# six along the middle of the south band and two in the west band. A fix
# through one cluster can reach a register 275 um away on M6 and M7, where
# an x1 driver's leg meets its 46 fF load limit. The tile reset registers
# in the channels beside the north row are the farthest.
set spare_south_clusters 6
set spare_west_clusters  2
set spare_main_clock     clk
set spare_minor_clocks   {hclk}
set spare_share {0.008 0.015}
set spare_reach 275.0

# Pins come from the placer, not from another layout
set pin_reference_def {}

# =============================================================================
# Speed grade
# =============================================================================
# Settings above are those of the 1.2 GHz grade. Another grade changes only
# what its own file sets.
set flow_grade [setting_from_env FLOW_GRADE {}]
if {$flow_grade ne {}} {
  source [file join $flow_dir galago_pea grade_$flow_grade.tcl]
}
