# -----------------------------------------------------------------------------
# route.tcl : galago_pea global and detailed routing on M1 to M7
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

set ::clock_tree_built 1
load_top_stage 5_cts $post_cts_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Global route and repair
# =============================================================================
global_route -verbose -congestion_report_file [report_file 6_global_route congestion]
estimate_parasitics -global_routing
report_stage_timing 6_global_route
report_corner_slack 6_global_route

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_cells -hold_margin $hold_margin {*}$hold_args
detailed_placement
check_placement
global_route -end_incremental -verbose -congestion_report_file [report_file 6_global_route congestion_after_repair]
estimate_parasitics -global_routing
report_stage_timing 6_route_repaired
report_corner_slack 6_route_repaired

# =============================================================================
# Detailed route
# =============================================================================
# M8 and M9 carry only the power mesh.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc [report_file 6_route drc_first] -droute_end_iter $route_iterations

# =============================================================================
# Repair on extracted wires
# =============================================================================
set hook [file join $root_dir tools hooks galago_pea_route.tcl]
if {[file exists $hook]} {
  source $hook
  stage_log "sourced [file tail $hook]"
}

# =============================================================================
# Checks and results
# =============================================================================
set drc_report [report_file 6_route drc]
detailed_route -check_only -output_drc $drc_report
save_stage 6_route

set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
stage_log "6_route drc_markers $drc_count"

extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef [file join $stage_dir 6_route.spef]
read_spef  [file join $stage_dir 6_route.spef]
read_top_sdc
report_stage_timing 6_route
report_corner_slack 6_route
report_stage_area 6_route
