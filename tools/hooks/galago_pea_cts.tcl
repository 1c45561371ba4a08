# -----------------------------------------------------------------------------
# galago_pea_cts.tcl : router's own repair of the register trees
# -----------------------------------------------------------------------------
# repair_clock_tree is the router's own command. It evens out the trees that
# the builder made below the register taps, judged by skew alone, and leaves
# the hand-placed trunk, which is dont_touch.
repair_clock_tree -max_skew $::register_skew_ps -no_timing
