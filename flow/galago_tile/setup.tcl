# -----------------------------------------------------------------------------
# setup.tcl : galago_tile settings by flow stage
# -----------------------------------------------------------------------------
set design    galago_tile
set root_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir  [file join $root_dir flow]
set hook_dir  [file join $root_dir tools hooks]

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
# Die from synthesis (7,688 um2, 13,154 flops). Each flop swapped for its
# scan twin adds 0.0729 um2 (SDFHx1 against DFFHQNx1), so the scan netlist
# holds 8,647 um2. At 68% with a 5% margin that needs 13,352 um2 of core.
# Seven tiles sit in two rows of four, so the tile is narrow and tall to keep
# the block near 1.3:1. With 1.08 um of margin on each side, a width of
# 97.2 um (18 strap pitches) leaves 95.04 um of core and needs 140.5 um of
# core height. The next strap pitch above that is 145.8 um (27 pitches, 532
# rows), which gives 13,652 um2 of core: 63.3% for the scan netlist, a 7.4%
# margin over 68%.
set die_width    97.2
set die_height   145.8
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
set scan_chains      2

# Strip height of the chain order, four rows of cells
set scan_strip_height 1.08

# First stage of the sync_2ff wrapper
set sync_first_stage {*stage1*}

# scan_en is left free in the layout flow, so that setup and hold of the
# shift paths are repaired with the functional ones. Sign-off holds it at 0
# in the functional mode and times it in the shift mode.
set flow_free_ports $scan_enable_port

# =============================================================================
# Placement
# =============================================================================
set place_density 0.70

# Regions of the scripted slices, as fractions of the core {x0 y0 x1 y1}.
# The band below 0.27 is left to the buffers, decoder and index generator in
# the west and drain_pack in the east.
set multiplier_region {0.00 0.27 0.24 1.00}
set bank_region       {0.28 0.27 1.00 1.00}

# =============================================================================
# Clock tree
# =============================================================================
# Clock wires are estimated on M5, where the tree runs, instead of the kit's
# mean of all layers, which overstates their resistance by 2.7 times.
set clock_wire_layer M5

# SLVT buffers keep the insertion delay within the 220 ps budget at SS
set clock_buffers    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root       BUFx16f_ASAP7_75t_SL
set clock_max_skew   50

# Hold is repaired at SS and FF with this margin, because flat timing at the
# top reads hold inside the tile 4 to 6 ps worse than the tile alone.
set hold_margin      8
set post_cts_corners {ss ff}

# =============================================================================
# Routing
# =============================================================================
# Detailed routing stays on M2 and above. With M1 open to it, the router
# laid M1 over cell pins in a way that breaks the kit's V0.M1.AUX.3 rule
# (runs/top_signoff_1.rst), so pins are reached from M2 through V1 alone.
set route_bottom_layer M2
set route_top_layer    M6

# Fillers of each Vt, so that each gap takes the implant of its neighbours
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# =============================================================================
# Spare cells
# =============================================================================
# One cluster builds a fix of four registers and about sixteen gates in the
# bank, tag, pacing and flush control: XNOR and XOR for tag and index
# compares, AOI and OAI for hit selects and enables, NAND, NOR and inverters
# for decode, and two buffer strengths to drive a leg out of the cluster.
set spare_mix {
  SDFHx1_ASAP7_75t_L   4
  XNOR2x1_ASAP7_75t_L  3
  XOR2x1_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L  4
  NOR2x1_ASAP7_75t_L   4
  INVx1_ASAP7_75t_L    4
  AOI21x1_ASAP7_75t_L  2
  OAI21x1_ASAP7_75t_L  2
  AOI22x1_ASAP7_75t_L  1
  NAND3x1_ASAP7_75t_L  1
  BUFx2_ASAP7_75t_L    2
  BUFx4_ASAP7_75t_L    1
}
set spare_tie_cell     TIELOx1_ASAP7_75t_L
set spare_clock_pin    CLK
set spare_tie_fanout   12
set spare_cluster_rows 4

# Fifteen clusters of 35 cells, three columns by five rows over the core,
# are 1.0% of the 52,800 placed cells. A fix through one cluster can reach a
# register 255 um away on M5 and M6, where an x1 driver's leg meets its
# 46 fF load limit, so any cluster reaches the whole tile and the grid only
# keeps the fix's wires short.
set spare_grid  {3 5}
set spare_share {0.008 0.015}
set spare_reach 255.0

# Pins come from the placer, not from another layout
set pin_reference_def {}

# =============================================================================
# Speed grade
# =============================================================================
# Settings above are those of the 1.2 GHz grade. Another grade changes only
# what its own file sets.
set flow_grade [setting_from_env FLOW_GRADE {}]
if {$flow_grade ne {}} {
  source [file join $flow_dir galago_tile grade_$flow_grade.tcl]
}
