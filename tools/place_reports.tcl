# =============================================================================
# place_reports.tcl : laypnr's own reports after placement
# =============================================================================

# A global route of a copy, for the crowded places, and the worst path of each
# register split into logic, wire and skew.
check_routability -report_file $out_dir/placed.congestion.rpt
report_failing_paths -format tsv -scene slow -slack_max 1000 -file $out_dir/placed.registers.tsv
