# TIMING REPAIR ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SCU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
