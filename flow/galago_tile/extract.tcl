# -----------------------------------------------------------------------------
# extract.tcl : routed tile parasitics for its views
# -----------------------------------------------------------------------------
# Run by the open OpenROAD on the final DEF, with the kit's rules and via
# resistances, so that the tile's views are timed on the extraction that the
# top's own stages and sign-off use.
source [file join [file dirname [info script]] setup.tcl]

set spef_file [file join $stage_dir 7_final_rcx.spef]

read_kit_lefs
read_def [file join $stage_dir final.def]

set vias [set_kit_via_resistances]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef $spef_file
puts "wrote $spef_file with $vias via resistances"
