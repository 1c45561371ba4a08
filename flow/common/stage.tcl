# -----------------------------------------------------------------------------
# stage.tcl : saving and loading flow stages
# -----------------------------------------------------------------------------
# save_stage NAME           NAME.odb and NAME.def in $stage_dir
# load_stage NAME CORNERS   Liberty at CORNERS, the stage's database, the SDC
#                           in $sdc_file, the kit's wire RC and dont-use list
# stage_log TEXT            one line in the log, marked for grep

proc save_stage {name} {
  file mkdir $::stage_dir
  write_db  [file join $::stage_dir $name.odb]
  write_def [file join $::stage_dir $name.def]
  stage_log "saved $name"
}

proc load_stage {name corners} {
  set database [file join $::stage_dir $name.odb]
  if {![file exists $database]} {
    error "stage $name has not been run: $database missing"
  }
  if {[llength $corners] > 1} {
    read_kit_corners $corners
  } else {
    read_kit_liberty $corners
  }
  read_db $database
  read_sdc $::sdc_file
  free_flow_ports
  set_kit_parasitics
  if {[info exists ::clock_wire_layer]} {
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  apply_kit_dont_use
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  stage_log "loaded $name at [join $corners { and }]"
}

# Ports held by case analysis in the SDC that the layout flow leaves free
proc free_flow_ports {} {
  if {[info exists ::flow_free_ports] && [llength $::flow_free_ports] > 0} {
    unset_case_analysis [get_ports $::flow_free_ports]
  }
}

proc stage_log {text} {
  puts "FLOW: $text"
}
