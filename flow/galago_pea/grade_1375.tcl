# -----------------------------------------------------------------------------
# grade_1375.tcl : galago_pea settings of the 1.375 GHz grade
# -----------------------------------------------------------------------------
# Sourced at the end of setup.tcl when FLOW_GRADE is 1375. The outline, pins,
# grid, spare clusters and scan structure are those of the 1.2 GHz grade.

# =============================================================================
# Pins
# =============================================================================
set pin_reference_def [file join $root_dir build galago_pea 1_floorplan.def]
