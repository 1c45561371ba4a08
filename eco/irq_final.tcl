# -----------------------------------------------------------------------------
# irq_final.tcl : ECO 2 final database, netlist, spares and timing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow galago_pea setup.tcl]
set_thread_count [setting_from_env ECO_THREADS 4]

set ::clock_tree_built 1
set spliced_def [file join $stage_dir spliced.def]
set used_list   [file join $stage_dir spares_used.txt]

# =============================================================================
# Spliced layout
# =============================================================================
define_corners {*}$post_cts_corners
foreach corner $post_cts_corners {
  read_kit_liberty $corner $corner
  read_liberty -corner $corner [file join $tile_dir galago_tile_$corner.lib]
}
read_kit_lefs
read_lef $tile_lef
read_def $spliced_def
read_top_sdc
set_propagated_clock [all_clocks]

# =============================================================================
# Checks
# =============================================================================
report_connectivity 7_final
set antenna_nets [check_antennas -report_file [report_file 7_final antenna]]
stage_log "7_final antenna_nets $antenna_nets"

set drc_report [report_file 7_final drc]
detailed_route -check_only -output_drc $drc_report
set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}
stage_log "7_final drc_markers $drc_count"

# =============================================================================
# Final database, DEF and netlist
# =============================================================================
save_stage 7_final
write_def [file join $stage_dir final.def]
write_verilog -remove_cells [concat $fill_cells $kit_tap_master] [file join $stage_dir final.v]
stage_log "wrote final.def and final.v"

# =============================================================================
# Spare list
# =============================================================================
# The list of the frozen top with a column that marks the cells in use, read
# from the connections, so that the next fix sees what is left.
source [file join $flow_dir common spares.tcl]
set all_spares [file join $stage_dir spares_all.csv]
stage_log "spares: [write_spare_list $all_spares] clusters listed"

set expected {}
if {[file exists $used_list]} {
  set channel [open $used_list]
  set expected [lsort [split [string trim [read $channel]] \n]]
  close $channel
}

proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_c*_low* [$net getName]])} {
      return 1
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_c*_low* [$net getName]]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set input  [open $all_spares]
set output [open [file join $stage_dir spares.csv] w]
gets $input header
puts $output "$header,used"
set in_use {}
while {[gets $input line] >= 0} {
  set name [lindex [split $line ,] 3]
  set used [spare_in_use [$block findInst $name]]
  if {$used} {
    lappend in_use $name
  }
  puts $output "$line,$used"
}
close $input
close $output
file delete $all_spares
if {[lsort $in_use] ne $expected} {
  error "spare cells in use ([lsort $in_use]) differ from the ECO's list ($expected)"
}
stage_log "spares in use [llength $in_use]: [join [lsort $in_use] {, }]"

# =============================================================================
# Routed timing
# =============================================================================
# The router's extraction, as in the frozen top's final report
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef [file join $stage_dir final.spef]
read_spef  [file join $stage_dir final.spef]
read_top_sdc
set_propagated_clock [all_clocks]

report_stage_timing 7_final
report_corner_slack 7_final
report_stage_area 7_final

# Paths of the new register, its scan hops and the port, at each corner
set report [report_file 7_final irq]
set register [get_cells [lindex $in_use [lsearch -glob $in_use *sdfh*]]]
foreach corner $post_cts_corners {
  foreach {kind min_max} {setup max hold min} {
    foreach {what option} [list D [list -to [get_pins -of_objects $register -filter "name==D"]] \
                                SI [list -to [get_pins -of_objects $register -filter "name==SI"]] \
                                QN [list -from [get_pins -of_objects $register -filter "name==CLK"]]] {
      set paths [find_timing_paths {*}$option -path_delay $min_max -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "no $kind path at $corner for the register's $what"
      }
      stage_log "7_final irq $corner ${kind}_ps $what [slack_ps [[lindex $paths 0] slack]]"
      report_checks {*}$option -path_delay $min_max -scenes $corner -group_path_count 3 \
        -fields {slew cap} -digits 1 >> $report
    }
  }
}
