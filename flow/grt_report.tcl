# GLOBALLY ROUTED TIMING
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_grt_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 \
  -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_design_area >> $report
