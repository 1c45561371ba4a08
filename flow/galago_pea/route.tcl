# -----------------------------------------------------------------------------
# route.tcl : galago_pea global and detailed routing on M1 to M7
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

read_liberty $tile_lib_ss
load_stage 4_cts ss

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Global route and repair
# =============================================================================
global_route -verbose -congestion_report_file [report_file 5_global_route congestion]
estimate_parasitics -global_routing
report_stage_timing 5_global_route

repair_timing -setup
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file [report_file 5_global_route congestion_after_repair]

# =============================================================================
# Detailed route
# =============================================================================
# M8 and M9 carry only the power mesh.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc [report_file 5_route drc] -droute_end_iter $route_iterations

# =============================================================================
# Checks and results
# =============================================================================
set drc_count 0
set drc_report [report_file 5_route drc]
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
}
stage_log "5_route drc_markers $drc_count"

extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef [file join $stage_dir 5_route.spef]
read_spef  [file join $stage_dir 5_route.spef]
report_stage_timing 5_route
report_stage_area 5_route
report_clock_skew -digits 1 > [report_file 5_route skew]

save_stage 5_route
