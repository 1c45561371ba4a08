# -----------------------------------------------------------------------------
# galago_pea_route.tcl : router's own repair on extracted wires
# -----------------------------------------------------------------------------
# repair_routed_timing extracts, repairs, routes the changed nets and extracts
# again, and takes back a round that made timing worse. The kit's hold
# buffers are free for the length of the call, as in the earlier hold repairs.
unset_dont_use $::hold_cells
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::routed_hold_margin \
  -hold_args $::hold_args \
  -extract_args [list -ext_model_file [kit_file rcx_patterns.rules]]
set_dont_use $::hold_cells
