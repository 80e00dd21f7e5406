# INPUTS
foreach name {STAGE_LIBS STAGE_DB STAGE_SDC STAGE_RC STAGE_RULES STAGE_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "STAGE REPORT FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(STAGE_RC)

# PARASITICS
extract_parasitics -ext_model_file $::env(STAGE_RULES)
set spef [file rootname $::env(STAGE_TABLE)].spef
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# UNITS
# Registers by the start of their names, in the order of the data flow.
set units {
  chain       {^u_chain\.}
  loader      {^u_loader\.}
  grouping    {^u_engine\.u_group\.}
  gather      {^u_engine\.u_gather\.}
  "weight buffer" {^u_engine\.u_wbuf\.}
  slices      {^u_engine\.g_slice}
  scatter     {^u_engine\.u_scatter\.}
  requantizer {^u_engine\.u_requant\.}
  sequencer   {^u_ctrl\.}
  "AHB-Lite"  {^u_ahb\.}
}

# WORST STAGE OF EACH UNIT
# A stage runs from the launching register's clock pin, ports aside, to the data pin of a
# register of the unit, at SS on extracted wires. Its delay is the data
# arrival less the launch clock's arrival, and the setup time and the
# capture clock's skew make up the rest of the period.
set table [open $::env(STAGE_TABLE) w]
puts $table "unit\tslack_ps\tstage_ps\tstart\tend"
foreach {unit pattern} $units {
  set pins {}
  foreach inst [get_cells *] {
    if { [regexp $pattern [get_full_name $inst]] && [get_property $inst is_sequential] } {
      set data [get_pins -quiet [get_full_name $inst]/D]
      if { [llength $data] > 0 } {
        lappend pins $data
      }
    }
  }
  if { [llength $pins] == 0 } {
    puts "STAGE REPORT FAIL: no register found for $unit"
    exit 1
  }
  set paths [find_timing_paths -from [all_registers] -to $pins -path_delay max -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack]

  # The launch clock's arrival is read from each path's report, whose first
  # network delay line is the launch side's. Crossings between the clocks
  # are timed by a bound alone, have no such line and are passed over.
  set found 0
  foreach path $paths {
    set points [get_property $path points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    set report [file rootname $::env(STAGE_TABLE)]_path.rpt
    report_checks -from [get_pins $start] -to [get_pins $end] -path_delay max -format full > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if { ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival] } {
      puts "STAGE REPORT FAIL: the path report of $unit cannot be read"
      exit 1
    }
    if { [regexp {([-0-9.]+)\s+clock network delay \(propagated\)} $text -> launch] } {
      set found 1
      break
    }
  }
  if { !$found } {
    puts "STAGE REPORT FAIL: no clocked stage ends in $unit"
    exit 1
  }
  puts $table [format "%s\t%.1f\t%.1f\t%s\t%s" $unit [get_property $path slack] [expr { $arrival - $launch }] $start $end]
}
close $table
puts "STAGE REPORT WRITTEN: $::env(STAGE_TABLE)"
