# INPUTS
foreach name {POWER_CORNER POWER_LIBS POWER_NETLIST POWER_TOP POWER_SDC POWER_SPEF POWER_SCOPE
              POWER_MACROS POWER_IDLE_SAIF POWER_LOAD_SAIF POWER_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "POWER REPORT FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(POWER_CORNER)

# DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns

set table [open $::env(POWER_TABLE) w]
puts $table "corner\t$corner"

# CLOCKS
foreach clock [all_clocks] {
  puts $table "clock\t[get_name $clock]\t[get_property $clock period]"
}

# WINDOWS
# Each group comes as internal, switching, leakage and total, in the order
# total, sequential, combinational, clock, macro, pad. The SRAM rows carry
# the edge rate at the clock pin, from which the report scales the SRAM
# figures, and the SRAM Liberty's own power, which the report leaves out.
set groups {total sequential combinational clock macro pad}

proc window_power { window saif } {
  global table groups
  read_saif -scope $::env(POWER_SCOPE) $saif
  puts "WINDOW $window"
  report_power

  set power [sta::design_power [sta::cmd_corner]]
  if { [llength $power] != 24 } {
    puts "POWER REPORT FAIL: $window: [llength $power] power figures, 24 expected"
    exit 1
  }
  foreach value $power {
    if { ![string is double -strict $value] } {
      puts "POWER REPORT FAIL: $window: power figure '$value' is not a number"
      exit 1
    }
  }
  foreach group $groups {
    set first [expr { 4 * [lsearch $groups $group] }]
    puts $table [join [list group $window $group {*}[lrange $power $first [expr { $first + 3 }]]] \t]
  }

  # CELLS
  # Every cell on its own line, beside the table, for the split by unit.
  # Six places keep the rounding of 60,000 lines well under the last digit
  # of the report.
  set cell_file "[file rootname [file tail $::env(POWER_TABLE)]]_${window}_cells.txt"
  report_power -instances [get_cells *] -digits 6 > [file join [file dirname $::env(POWER_TABLE)] $cell_file]
  puts $table [join [list cells $window $cell_file] \t]

  set srams 0
  foreach macro $::env(POWER_MACROS) {
    foreach instance [get_cells -quiet -filter "ref_name == $macro"] {
      set clock_pin [get_pins -of_objects $instance -filter "is_clock == 1"]
      if { [llength $clock_pin] != 1 } {
        puts "POWER REPORT FAIL: [get_full_name $instance] has [llength $clock_pin] clock pins"
        exit 1
      }
      set activity [get_property $clock_pin activity]
      if { [lindex $activity 2] ne "saif" } {
        puts "POWER REPORT FAIL: $window: [get_full_name $clock_pin] has no activity from the window"
        exit 1
      }
      set liberty [lindex [sta::instance_power $instance [sta::cmd_corner]] 3]
      puts $table [join [list sram $window [get_full_name $instance] $macro [lindex $activity 0] $liberty] \t]
      incr srams
    }
  }
  if { $srams == 0 } {
    puts "POWER REPORT FAIL: no instance of $::env(POWER_MACROS)"
    exit 1
  }
}

window_power idle $::env(POWER_IDLE_SAIF)
window_power workload $::env(POWER_LOAD_SAIF)
close $table
puts "POWER REPORT $corner done"
