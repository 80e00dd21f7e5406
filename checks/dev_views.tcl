set_thread_count $::env(PAIR_THREADS)

foreach library $::env(PAIR_LIBS) {
  read_liberty $library
}
read_db $::env(PAIR_DEV_DB)
read_sdc $::env(PAIR_VIEW_SDC)
if {$::env(PAIR_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

source $::env(PAIR_SET_RC)
estimate_parasitics -placement -spef_file $::env(PAIR_DEV_SPEF)

set macro $::env(PAIR_MACRO)
write_timing_model -library_name ${macro}_$::env(PAIR_CORNER) -cell_name $macro $::env(PAIR_DEV_LIB)
if {$::env(PAIR_DEV_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(PAIR_DEV_LEF)
}
