# -----------------------------------------------------------------------------
# place.tcl : galago_pea placement of the top's own cells
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

read_liberty $tile_lib_ss
load_stage 2_pdn ss

set_routing_layers -signal $signal_layers -clock $clock_layers
apply_kit_dont_use

# =============================================================================
# Global placement
# =============================================================================
global_placement -timing_driven -density $place_density
report_stage_timing 3_global_place

# =============================================================================
# Electrical repair and legalization
# =============================================================================
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_stage_timing 3_repair_design

# =============================================================================
# Setup repair
# =============================================================================
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# =============================================================================
# Checks and results
# =============================================================================
estimate_parasitics -placement
report_stage_timing 3_place
report_stage_area 3_place

# The router's own failing-path listing stands in tools/hooks.
set hook [file join $root_dir tools hooks galago_pea_place.tcl]
if {[file exists $hook]} {
  source $hook
  stage_log "sourced [file tail $hook]"
}

save_stage 3_place

report_stage_congestion 3_place
