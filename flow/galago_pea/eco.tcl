# -----------------------------------------------------------------------------
# eco.tcl : galago_pea timing ECO on the routed database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count

# Hold at FF alone, one corner in the session as at sign-off. Setup at SS is
# left as the routed repair made it.
set ::clock_tree_built 1
load_top_stage 6_route ff
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Parasitics
# =============================================================================
read_spef [file join $stage_dir 6_route_rcx.spef]
report_stage_timing 6_eco_start

# =============================================================================
# Repair
# =============================================================================
set block [ord::get_db_block]

# Cells and masters before the repair, to find what it touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_hold $hold_cells -hold_margin $eco_hold_margin {*}$hold_args

# Only new and resized cells may move in legalization
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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
stage_log "6_eco [llength $changed] cells added or resized"

# Every net on a changed cell is routed again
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
stage_log "6_eco [dict size $touched] nets routed again"
global_route -end_incremental -verbose -congestion_report_file [report_file 6_eco congestion]

# =============================================================================
# Detailed route
# =============================================================================
set drc_report [report_file 6_eco drc]
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $drc_report -droute_end_iter $route_iterations

set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
stage_log "6_eco drc_markers $drc_count"
save_stage 6_eco
