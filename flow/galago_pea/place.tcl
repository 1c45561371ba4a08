# -----------------------------------------------------------------------------
# place.tcl : galago_pea placement of the top's own cells
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

load_top_stage 3_scan ss

set_routing_layers -signal $signal_layers -clock $clock_layers
apply_kit_dont_use

# =============================================================================
# Global placement
# =============================================================================
global_placement -timing_driven -density $place_density
report_stage_timing 4_global_place

# =============================================================================
# Scan chains
# =============================================================================
source [file join $flow_dir galago_pea scan_stitch.tcl]

# =============================================================================
# Spare cells
# =============================================================================
source [file join $flow_dir galago_pea spares.tcl]

# =============================================================================
# Electrical repair and legalization
# =============================================================================
# Every switching port gets its own buffer. repair_design then builds the
# scan_en tree, which the flow leaves free of case analysis.
buffer_ports -inputs -outputs

# buffer_ports leaves alone a port that synthesis has already buffered, and
# setup repair then took out such a buffer (hwdata[3]), which sign-off
# wants between every switching port and the logic. Every buffer on a port
# net is therefore kept as it is, and hold buffers go behind it.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
stage_log "$port_buffers port buffers kept"
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
report_stage_timing 4_repair_design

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
report_stage_timing 4_place
report_stage_area 4_place

# The router's own failing-path listing stands in tools/hooks.
set hook [file join $root_dir tools hooks galago_pea_place.tcl]
if {[file exists $hook]} {
  source $hook
  stage_log "sourced [file tail $hook]"
}

save_stage 4_place

report_stage_congestion 4_place
