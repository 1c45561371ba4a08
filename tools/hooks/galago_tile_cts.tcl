# -----------------------------------------------------------------------------
# galago_tile_cts.tcl : the router's own clock tree options
# -----------------------------------------------------------------------------
# -max_skew keeps the builder from spending skew on timing beyond the plan's
# 50 ps. -no_gate_clones keeps every clock gate a single cell, as the RTL
# wrapper has it.
set cts_options [list -max_skew $clock_max_skew -no_gate_clones]
