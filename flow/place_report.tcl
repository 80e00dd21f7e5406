# PLACED TIMING AT SS
# Setup is worst at the slow corner and hold at the fast one, so the
# design's worst slacks are those of the corners named in the paths below.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 >> $report
report_design_area >> $report

# PLACED VIEWS
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
