# -----------------------------------------------------------------------------
# cts.tcl : galago_tile clock tree and timing repair
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
load_stage 4_place $post_cts_corners

# =============================================================================
# Clock tree
# =============================================================================
# Clock gates stay in the tree, and the builder balances their branches
# against the free ones.
set cts_options {}
source [file join $hook_dir galago_tile_cts.tcl]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers {*}$cts_options
estimate_parasitics -placement

# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
free_flow_ports
set_propagated_clock [all_clocks]
report_stage_clock 5_cts_tree clk
report_stage_timing 5_cts_tree

# Spare flops are sinks of the tree now, and are held from here on
source [file join $flow_dir common spares.tcl]
stage_log "spares: [hold_spare_cells 1] cells held"

# =============================================================================
# Timing repair
# =============================================================================
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# =============================================================================
# Detailed placement
# =============================================================================
detailed_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_stage_clock 5_cts clk
report_stage_timing 5_cts
report_corner_slack 5_cts
report_register_loop 5_cts [read_register_list [file join $stage_dir loop_registers.txt]]
report_stage_area 5_cts
save_stage 5_cts
