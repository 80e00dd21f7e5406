# ROUTED TIMING
# The final report reads one SPEF into both corners. Setup is judged at the
# slow corner and hold at both, on the extracted wires.
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 \
  -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_checks -path_delay min -scenes slow -group_path_count 2 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
