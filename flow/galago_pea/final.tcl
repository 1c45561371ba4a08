# -----------------------------------------------------------------------------
# final.tcl : galago_pea fill, final checks, DEF and netlist
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

read_liberty $tile_lib_ss
load_stage 5_route ss

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# =============================================================================
# Fill
# =============================================================================
filler_placement $fill_cells
global_connect
check_placement

# =============================================================================
# Checks and results
# =============================================================================
set antenna_nets [check_antennas -report_file [report_file 6_final antenna]]
stage_log "6_final antenna_nets $antenna_nets"

extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef [file join $stage_dir 6_final.spef]
read_spef  [file join $stage_dir 6_final.spef]
report_stage_timing 6_final
report_stage_area 6_final

save_stage 6_final
write_def     [file join $stage_dir final.def]
write_verilog [file join $stage_dir final.v]
stage_log "wrote final.def and final.v"
