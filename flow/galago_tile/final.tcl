# -----------------------------------------------------------------------------
# final.tcl : galago_tile fill, final views and routed timing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage 6_route $post_cts_corners

# =============================================================================
# Fill
# =============================================================================
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Final database, DEF and netlist
# =============================================================================
# These are written before extraction, which drops the router's patches.
report_connectivity 7_final
save_stage 7_final
write_def [file join $stage_dir final.def]
write_verilog -remove_cells [concat $fill_cells $kit_tap_master] [file join $stage_dir final.v]

# Spare clusters as laid out, with each flop's clock leaf
source [file join $flow_dir common spares.tcl]
stage_log "spares: [write_spare_list [file join $stage_dir spares.csv]] clusters listed"

# =============================================================================
# Extracted parasitics
# =============================================================================
# The kit has one set of extraction rules, so SS and FF share the SPEF.
# The router's extraction is kept as final.spef. The timer sees none of it
# unless the SPEF is read back.
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef [file join $stage_dir final.spef]

# The routes are timed on the extraction of the sign-off and the tile's views
# (extract.tcl), one SPEF for both corners
read_signoff_extraction 7_final [file join $flow_dir galago_tile extract.tcl] TILE_STAGES \
  [file join $stage_dir final.def] {
    read_sdc $sdc_file
    free_flow_ports
  }

# =============================================================================
# Routed timing
# =============================================================================
report_stage_timing 7_final
report_corner_slack 7_final
report_stage_clock 7_final clk
report_register_loop 7_final [read_register_list [file join $stage_dir loop_registers.txt]]
report_stage_area 7_final
