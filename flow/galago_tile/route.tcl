# -----------------------------------------------------------------------------
# route.tcl : galago_tile global and detailed routing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage 5_cts $post_cts_corners

# =============================================================================
# Global routing
# =============================================================================
# Without -allow_congestion the router stops on any overflow left.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file [report_file 6_route congestion] -verbose

# =============================================================================
# Timing repair on the global routes
# =============================================================================
estimate_parasitics -global_routing
report_stage_timing 6_route_global
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 6_route congestion_repair]
estimate_parasitics -global_routing
report_stage_timing 6_route_repaired
report_corner_slack 6_route_repaired

# =============================================================================
# Detailed routing
# =============================================================================
detailed_route -output_drc [report_file 6_route drc_first] \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

# =============================================================================
# Hold on extracted parasitics
# =============================================================================
# Hold at FF lost about 6 ps from the global-route estimate to extraction,
# so the margin is restored on the routed tile and the changes routed again.
source [file join $hook_dir galago_tile_route.tcl]

set drc_report [report_file 6_route drc]
detailed_route -check_only -output_drc $drc_report
save_stage 6_route

# Every marker in the router's report starts with a violation type line
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
stage_log "6_route drc_markers $markers"
report_stage_area 6_route
