# INPUTS
foreach name {VIEW_CORNER VIEW_LIBS VIEW_DB VIEW_SDC VIEW_RC VIEW_RULES VIEW_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views: $name is not set"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(VIEW_RC)

# PARASITICS
# The platform has one set of extraction rules, so the three corners share
# their wires and differ in the cells alone. The SPEF is read back before
# the constraints, which pick the register at the mean clock arrival.
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_DIR)/scu_$corner.spef
read_spef $::env(VIEW_DIR)/scu_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
# The model counts the clock's source latency into its arcs, so none is set.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
write_timing_model -library_name scu_$corner $::env(VIEW_DIR)/scu_$corner.lib

# ABSTRACT
if { $corner eq "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/scu.lef
}
