# -----------------------------------------------------------------------------
# handoff_spef.tcl : one level's parasitics at one corner
# -----------------------------------------------------------------------------
set level  $::env(SPEF_LEVEL)
set corner $::env(SPEF_CORNER)
set output $::env(SPEF_OUT)

source [file join [file dirname [info script]] .. flow $level setup.tcl]

# The final DEF is the layout that the sign-off read
set def_file [setting_from_env SPEF_DEF [file join $stage_dir final.def]]
read_kit_lefs
if {$level eq "galago_pea"} {
  read_lef $tile_lef
}
read_def $def_file

set_kit_via_resistances

# Each corner names its model in the kit's rules. The ASAP7 rules hold a
# single model (index 0), so every corner is extracted from it.
set model [setting_from_env SPEF_MODEL 0]
define_process_corner -ext_model_index $model $corner
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef $output
puts "handoff_spef: $level $corner from $def_file, model $model of [kit_file rcx_patterns.rules]"
