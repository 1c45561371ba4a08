# -----------------------------------------------------------------------------
# place.tcl : galago_tile scripted slices and global placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $thread_count
load_stage 3_scan ss

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# =============================================================================
# Register dump
# =============================================================================
set dump_file [file join $stage_dir registers.txt]
set dump [open $dump_file w]

set core [$block getCoreArea]
puts $dump "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
set site [[lindex [$block getRows] 0] getSite]
puts $dump "site [microns [$site getWidth]] [microns [$site getHeight]]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $dump "row [microns [$box yMin]] [$row getOrient] [microns [$box xMin]] [microns [$box xMax]]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    puts $dump "fixed [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  } elseif {[$master isSequential]} {
    puts $dump "register [$inst getName] [$master getName] [microns [$master getWidth]]"
  }
}
close $dump

# =============================================================================
# Scripted slices
# =============================================================================
set slices_file [file join $stage_dir slices.tcl]
exec python3 [file join $flow_dir scripts place_slices.py] $dump_file $slices_file \
  --multiplier-region {*}$multiplier_region --bank-region {*}$bank_region >@ stdout 2>@ stderr
source $slices_file

set bank_registers {}
foreach name $slice_bank_registers {
  set register [sta::find_instance $name]
  if {$register eq "NULL"} {
    error "scripted register $name not found in the timing graph"
  }
  lappend bank_registers $register
}
stage_log "slices: [llength $bank_registers] bank registers in the loop report"

# The later stages report the loop from this list
set loop_list [open [file join $stage_dir loop_registers.txt] w]
puts $loop_list [join $slice_bank_registers \n]
close $loop_list

# =============================================================================
# Global placement
# =============================================================================
global_placement -timing_driven -density $place_density -skip_io

# =============================================================================
# Scan chains
# =============================================================================
source [file join $flow_dir galago_tile scan_stitch.tcl]

# =============================================================================
# Spare cells
# =============================================================================
source [file join $flow_dir galago_tile spares.tcl]

# =============================================================================
# Design repair
# =============================================================================
# Every switching port gets its own buffer. repair_design then builds the
# scan_en tree, which the flow leaves free of case analysis.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# =============================================================================
# Timing repair
# =============================================================================
# Setup is repaired before the clock tree, because the slot-ready, crossbar
# and flush-read paths miss by up to 210 ps once placed, and the scripted
# registers on them cannot move to help.
repair_timing -setup

# =============================================================================
# Detailed placement
# =============================================================================
detailed_placement
check_placement -verbose

# =============================================================================
# Placed timing and reports
# =============================================================================
estimate_parasitics -placement
report_stage_timing 4_place
report_register_loop 4_place $bank_registers
report_stage_area 4_place
save_stage 4_place

# Global routing changes nothing that is saved, so it runs last
report_stage_congestion 4_place
