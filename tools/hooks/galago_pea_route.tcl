# -----------------------------------------------------------------------------
# galago_pea_route.tcl : router's own repair on extracted wires
# -----------------------------------------------------------------------------
# repair_routed_timing extracts, repairs, routes the changed nets and extracts
# again, and takes back a round that made timing worse.
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file [kit_file rcx_patterns.rules]]
