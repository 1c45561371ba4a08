# -----------------------------------------------------------------------------
# final.tcl : galago_pea fill, final DEF and netlist, routed timing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

set ::clock_tree_built 1
set source_stage [setting_from_env TOP_FINAL_SOURCE 6_eco]
load_top_stage $source_stage $post_cts_corners

# =============================================================================
# Fill
# =============================================================================
remove_fillers
filler_placement $fill_cells
global_connect
check_placement

# =============================================================================
# Final database, DEF and netlist
# =============================================================================
# These are written before extraction, which drops the router's patches.
set antenna_nets [check_antennas -report_file [report_file 7_final antenna]]
stage_log "7_final antenna_nets $antenna_nets"

report_connectivity 7_final
save_stage 7_final
write_def [file join $stage_dir final.def]
write_verilog -remove_cells [concat $fill_cells $kit_tap_master] [file join $stage_dir final.v]
stage_log "wrote final.def and final.v"

# Spare clusters as laid out, with each flop's clock leaf
source [file join $flow_dir common spares.tcl]
stage_log "spares: [write_spare_list [file join $stage_dir spares.csv]] clusters listed"

# =============================================================================
# Extracted parasitics and routed timing
# =============================================================================
# The kit has one set of extraction rules, so SS and FF share the SPEF.
# The timer sees the extracted wires only once the SPEF is read back.
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef [file join $stage_dir final.spef]
read_spef  [file join $stage_dir final.spef]
read_top_sdc

report_stage_timing 7_final
report_corner_slack 7_final
report_stage_area 7_final
report_clock_skew -digits 1 > [report_file 7_final skew]

# Insertion delay to each tile's clock pin at SS, as the mean of early and
# late arrival
foreach cell [get_cells -filter "ref_name==$tile_master" *] {
  set pin [get_pins -of_objects $cell -filter "direction==input && is_clock==1"]
  with_output_to_variable report [list report_arrival -scene ss -digits 1 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  stage_log [format "7_final insertion %s early_ps %.1f late_ps %.1f" [get_full_name $pin] $early $late]
}
