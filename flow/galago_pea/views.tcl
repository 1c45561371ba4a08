# -----------------------------------------------------------------------------
# views.tcl : galago_pea LEF and Liberty views for integration
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

# One corner a session, because a session with several corners writes the
# slow corner's clock-to-output into every view
set corner    [setting_from_env VIEW_CORNER ss]
set views_dir [setting_from_env VIEW_DIR [file join $stage_dir views]]
set library_dir [setting_from_env VIEW_LIBRARY_DIR $views_dir]
file mkdir $views_dir $library_dir

# =============================================================================
# Constraints for the views
# =============================================================================
# The port driver is left out, because it would be counted into every arc
# of the view and the core adds its own driver. The case analysis on scan_en
# is left out too, so that the views carry its arcs for the shift mode.
set view_sdc [file join $views_dir galago_pea_views_$corner.sdc]
set input  [open $sdc_file]
set output [open $view_sdc w]
set freed  0
foreach line [split [read $input] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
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
if {$freed != 1} {
  error "views: $sdc_file holds $freed case analysis lines on $scan_enable_port, not one"
}

# =============================================================================
# Views
# =============================================================================
# The tile's nominal view, because the model's clock-to-output arcs are
# written nominal and derated as a whole afterwards. The derated tile view
# would count the tile's part of them twice.
read_kit_liberty $corner
read_liberty [file join $tile_dir nominal galago_tile_$corner.lib]
read_db [file join $stage_dir 7_final.odb]
set ::clock_tree_built 1
# The final routes as extract.tcl extracted them, as sign-off does
read_spef [file join $stage_dir 7_final_rcx.spef]
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name galago_pea_$corner -cell_name $design \
  [file join $library_dir galago_pea_$corner.lib]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir galago_pea.lef]
}
stage_log "views: $corner from 7_final"
