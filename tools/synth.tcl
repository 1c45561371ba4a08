# ----------------------------------------------------------------------------
# synth.tcl : slow-corner synthesis of one Galago-PEA level
# ----------------------------------------------------------------------------

lassign $argv top out_dir sdc
set sources  [lrange $argv 3 end]
set kit_dir  $env(ASAP7_DIR)
set blackbox [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : {}}]
set macros   [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : {}}]
set params   [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : {}}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is read first, so it gives the units and every flop. SLVT adds only
# combinational cells, which the synthesis takes where a path needs speed.
foreach vt {LVT SLVT} {
    foreach {group date} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
        read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
}
read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach lib $macros {
    read_liberty $lib
}
read_lef -tech    $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef -library $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Barred cells
# DFFHQx4 has no scan twin, and scan flops, asynchronous-reset flops and
# latches are left to the scan step. Clock gates come only from the RTL's
# wrapper, whose ICGx1 is freed again so that it is not reported as barred.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ* DFFASRHQNx1_ASAP7* SDF* DHL* DLL* ICG*
}
unset_dont_use ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count $env(SYNTH_THREADS)

# Registers
# Every register of the RTL keeps its own flop under its own name, storing
# the true value, so that the sign-off register match and the placement
# script both find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach module $blackbox {
    lappend read_options -blackbox $module
}
foreach param $params {
    lappend read_options -parameter $param
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/synth.v
file copy -force $sdc $out_dir/synth.sdc

report_results              > $out_dir/synth_results.txt
report_cell_usage           > $out_dir/synth_cells.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_estimate             > $out_dir/synth_estimate.txt
report_self_check           > $out_dir/synth_self_check.txt

# Cell, flop and Vt summary
set cells 0
set flops 0
set gates 0
set slvt  0
set area  0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $blackbox} {
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr gates
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set summary [open $out_dir/synth_summary.txt w]
puts $summary [format "%-16s %s"    top        $top]
puts $summary [format "%-16s %d"    cells      $cells]
puts $summary [format "%-16s %.1f"  area_um2   $area]
puts $summary [format "%-16s %d"    flops      $flops]
puts $summary [format "%-16s %d"    clock_gates $gates]
puts $summary [format "%-16s %d"    slvt_cells $slvt]
puts $summary [format "%-16s %.1f"  slvt_pct   [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
puts $summary [format "%-16s %.1f"  wns_ps     [expr {min(0.0, [worst_slack -max])}]]
puts $summary [format "%-16s %.1f"  tns_ps     [total_negative_slack -max]]
puts $summary [format "%-16s %.1f"  worst_ps   [worst_slack -max]]
close $summary
