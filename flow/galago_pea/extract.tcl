# -----------------------------------------------------------------------------
# extract.tcl : routed top parasitics for the ECO stage
# -----------------------------------------------------------------------------
# Run by the open OpenROAD on the routed DEF. The router's own extraction read
# clock arrivals at FF up to 16 ps earlier than the sign-off extraction of the
# same layout, and missed hold by as much, so the ECO stage and the views take
# the routes with the kit's rules as OpenROAD applies them, via resistances
# included.
source [file join [file dirname [info script]] setup.tcl]

set source_stage [setting_from_env TOP_EXTRACT_SOURCE 6_route]
set spef_file    [file join $stage_dir ${source_stage}_rcx.spef]

read_kit_lefs
read_lef $tile_lef
read_def [file join $stage_dir $source_stage.def]

set vias [set_kit_via_resistances]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_file rcx_patterns.rules]
write_spef $spef_file
puts "wrote $spef_file with $vias via resistances"
