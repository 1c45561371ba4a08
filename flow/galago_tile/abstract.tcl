# -----------------------------------------------------------------------------
# abstract.tcl : galago_tile LEF and Liberty views for the top
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

# One corner a session, because a session with several corners writes the
# slow corner's clock-to-output into every view
set corner [setting_from_env ABSTRACT_CORNER ss]
set source_stage [setting_from_env ABSTRACT_STAGE 4_place]
set abstract_dir [setting_from_env ABSTRACT_DIR $abstract_dir]
set library_dir  [setting_from_env ABSTRACT_LIBRARY_DIR $abstract_dir]

# =============================================================================
# Constraints for the views
# =============================================================================
# The port driver is left out, because it would be counted into every arc
# of the view and the top adds its own driver. The case analysis on scan_en
# is left out too, so that the views carry its arcs and the top times the
# enable into the tile in the shift mode.
set flow_free_ports {}
file mkdir $abstract_dir
set view_sdc [file join $abstract_dir galago_tile_views_$corner.sdc]
set input  [open $sdc_file]
set output [open $view_sdc w]
set dropped 0
set freed   0
foreach line [split [read $input] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  if {[regexp "^\\s*set_case_analysis\\s+\\S+\\s+\\\[get_ports\\s+$scan_enable_port\\\]" $line]} {
    incr freed
    continue
  }
  puts $output $line
}
close $input
close $output
if {$dropped == 0} {
  stage_log "views: $sdc_file has no set_driving_cell"
}
if {$freed != 1} {
  error "views: $sdc_file holds $freed case analysis lines on $scan_enable_port, not one"
}
set sdc_file $view_sdc

# =============================================================================
# Views
# =============================================================================
# A routed stage is timed with its tree and the parasitics that the open
# OpenROAD extracted from its DEF, as for the top
set routed [expr {$source_stage eq "7_final"}]
set ::clock_tree_built $routed
load_stage $source_stage $corner
if {$routed} {
  read_spef [file join $stage_dir 7_final_rcx.spef]
  read_sdc $sdc_file
} else {
  estimate_parasitics -placement
}

file mkdir $library_dir
write_timing_model -library_name galago_tile_$corner -cell_name $design \
  [file join $library_dir galago_tile_$corner.lib]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir galago_tile.lef]
}
stage_log "views: $corner from $source_stage"
