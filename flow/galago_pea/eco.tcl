# -----------------------------------------------------------------------------
# eco.tcl : galago_pea repair on the routed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

set eco_dir        [setting_from_env TOP_ECO_DIR [file join $stage_dir eco]]
set parasitics_dir [setting_from_env TOP_ECO_PARASITICS [file join $root_dir build top_signoff parasitics]]

set ::clock_tree_built 1
load_top_stage 7_final $post_cts_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Sign-off parasitics
# =============================================================================
# The sign-off command extracts each corner on its own. Its SPEF files stand
# in for the flow's extraction, so the repair sees the slack that sign-off
# reported.
# Its files are named by the kit's corner (SS.spef, FF.spef).
foreach corner $post_cts_corners {
  set spef [file join $parasitics_dir [string toupper $corner].spef]
  if {![file exists $spef]} {
    error "sign-off parasitics $spef missing"
  }
  read_spef -corner $corner $spef
  stage_log "read $spef for $corner"
}
report_stage_timing 8_eco_start
report_corner_slack 8_eco_start

# =============================================================================
# Repair
# =============================================================================
set block [ord::get_db_block]

# Cells and masters before the repair, to find what it touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_cells -hold_margin $hold_margin {*}$hold_args

# Only new and resized cells may move in legalization
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
stage_log "[llength $changed] cells added or resized"

# Wires of every net on a changed cell are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
stage_log "[dict size $touched] nets routed again"
global_route -end_incremental -verbose -congestion_report_file [report_file 8_eco congestion]

# =============================================================================
# Detailed route, fill and supplies
# =============================================================================
set drc_report [report_file 8_eco drc]
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $drc_report -droute_end_iter $route_iterations

filler_placement $fill_cells
global_connect
check_placement

set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
stage_log "8_eco drc_markers $drc_count"
set antenna_nets [check_antennas -report_file [report_file 8_eco antenna]]
stage_log "8_eco antenna_nets $antenna_nets"

# =============================================================================
# Results
# =============================================================================
# Written before extraction, which drops the router's patches
set stage_dir $eco_dir
save_stage 8_eco
write_def [file join $eco_dir final.def]
write_verilog -remove_cells [concat $fill_cells $kit_tap_master] [file join $eco_dir final.v]

extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef [file join $eco_dir final.spef]
read_spef  [file join $eco_dir final.spef]
read_top_sdc
report_stage_timing 8_eco
report_corner_slack 8_eco
report_stage_area 8_eco
