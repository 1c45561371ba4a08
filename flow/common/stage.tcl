# -----------------------------------------------------------------------------
# stage.tcl : saving and loading flow stages
# -----------------------------------------------------------------------------
# save_stage NAME           NAME.odb and NAME.def in $stage_dir
# load_stage NAME CORNER    Liberty at CORNER, the stage's database, the SDC
#                           in $sdc_file, the kit's wire RC and dont-use list
# stage_log TEXT            one line in the log, marked for grep

proc save_stage {name} {
  file mkdir $::stage_dir
  write_db  [file join $::stage_dir $name.odb]
  write_def [file join $::stage_dir $name.def]
  stage_log "saved $name"
}

proc load_stage {name corner} {
  set database [file join $::stage_dir $name.odb]
  if {![file exists $database]} {
    error "stage $name has not been run: $database missing"
  }
  read_kit_liberty $corner
  read_db $database
  read_sdc $::sdc_file
  set_kit_parasitics
  apply_kit_dont_use
  stage_log "loaded $name at $corner"
}

proc stage_log {text} {
  puts "FLOW: $text"
}
