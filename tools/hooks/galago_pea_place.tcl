# -----------------------------------------------------------------------------
# galago_pea_place.tcl : failing paths of the placed top, by register
# -----------------------------------------------------------------------------
# report_failing_paths is the router's own command: it tells for each failing
# register or port whether logic, wire or skew takes the time.
report_failing_paths -format tsv -max_count 200 -file [report_file 4_place failing_paths]
