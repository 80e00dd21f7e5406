# INPUTS
foreach name {MARGIN_LIBS MARGIN_DB MARGIN_SDC MARGIN_RC MARGIN_RULES MARGIN_FROM MARGIN_TO MARGIN_NEED_PS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "PATH MARGIN FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(MARGIN_DB)
source $::env(MARGIN_RC)

# PARASITICS
extract_parasitics -ext_model_file $::env(MARGIN_RULES)
set spef [file tempfile spef_path .spef]
close $spef
write_spef $spef_path
read_spef $spef_path
file delete $spef_path

set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

# REGISTERS
# Start and end registers by the pattern of their names, each at its clock
# pin and its data pin.
proc registers { pattern pin } {
  set found {}
  foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if { [regexp $pattern $name] && [get_property [get_lib_cells -of $inst] is_sequential] } {
      lappend found [get_pins -of $inst -filter "lib_pin_name == $pin"]
    }
  }
  return $found
}
set starts [registers $::env(MARGIN_FROM) CLK]
set ends [registers $::env(MARGIN_TO) D]
if { [llength $starts] == 0 || [llength $ends] == 0 } {
  puts "PATH MARGIN FAIL: [llength $starts] start and [llength $ends] end registers match"
  exit 1
}

# SLACK OF EVERY END
# Each end register's worst path from the start registers, at SS, against
# the room that the change on these paths needs.
set need $::env(MARGIN_NEED_PS)
set short 0
set worst ""
set timed 0
foreach end $ends {
  set paths [find_timing_paths -from $starts -to $end -path_delay max]
  if { [llength $paths] == 0 } {
    continue
  }
  incr timed
  set slack [get_property [lindex $paths 0] slack]
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
    set worst_end [get_full_name $end]
  }
  if { $slack < $need } {
    incr short
    puts [format "short: %s %.1f ps" [get_full_name $end] $slack]
  }
}
if { $timed == 0 } {
  puts "PATH MARGIN FAIL: no path from [llength $starts] start to [llength $ends] end registers"
  exit 1
}
report_checks -from $starts -to $ends -path_delay max -format full_clock_expanded -fields {cap slew fanout}
puts [format "paths from %d start to %d end registers, %d timed: worst slack %.1f ps at %s, %.1f ps needed" \
  [llength $starts] [llength $ends] $timed $worst $worst_end $need]
if { $short > 0 } {
  puts "PATH MARGIN FAIL: $short ends short of $need ps"
  exit 1
}
puts "PATH MARGIN PASS"
