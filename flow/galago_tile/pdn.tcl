# -----------------------------------------------------------------------------
# pdn.tcl : galago_tile rails, straps and supply pins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
load_stage 1_floorplan ss

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Grid
# =============================================================================
# The M6 straps are the tile's supply pins, and the top's M7 straps join them
# from above.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, one VDD and one VSS per pitch
add_pdn_stripe -grid tile_grid -layer M5 -width 0.120 -spacing 0.072 \
  -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid tile_grid -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $strap_pitch -offset 0.513

# Vias
add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
add_pdn_connect -grid tile_grid -layers {M5 M6}

pdngen
save_stage 2_pdn
