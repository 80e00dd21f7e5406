# DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

if { $::env(POWER_SPEF) ne "" } {
  read_spef $::env(POWER_SPEF)
  set parasitics "parasitics from $::env(POWER_SPEF)"
} else {
  set parasitics "no parasitics, so wire capacitance is left out"
}

# CLOCKS
set_cmd_units -time ns
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [format "%s %.3f ns" [get_name $clock] [get_property $clock period]]
}

# WINDOWS
# Macros are left out of both figures, so only the standard cells count.
# The totals come in the order total, sequential, combinational, clock,
# macro, pad, each as internal, switching, leakage and total.
proc cell_power { saif } {
  read_saif -scope $::env(POWER_SCOPE) $saif
  report_power
  set power [sta::design_power [sta::cmd_corner]]
  if { [llength $power] != 24 } {
    puts "IDLE POWER FAIL: the power totals could not be read"
    exit 1
  }
  return [list [expr { [lindex $power 3] - [lindex $power 19] }] [expr { [lindex $power 2] - [lindex $power 18] }]]
}

lassign [cell_power $::env(POWER_IDLE_SAIF)] idle idle_leakage
lassign [cell_power $::env(POWER_LOAD_SAIF)] load load_leakage

# RATIO
set limit $::env(POWER_LIMIT)
puts [format "netlist %s, %s" $::env(POWER_NETLIST) $parasitics]
puts "clocks from $::env(POWER_SDC): [join $clocks {, }]"
puts [format "standard-cell power at idle %.4f mW, at full load %.4f mW" [expr { $idle * 1e3 }] [expr { $load * 1e3 }]]
if { $load <= 0.0 } {
  puts "IDLE POWER FAIL: no power at full load"
  exit 1
}
set ratio [expr { $idle / $load }]
if { $idle > 0.0 } {
  puts [format "standard-cell leakage at idle %.4f mW (%.2f%%), at full load %.4f mW (%.2f%%)" \
          [expr { $idle_leakage * 1e3 }] [expr { 100 * $idle_leakage / $idle }] \
          [expr { $load_leakage * 1e3 }] [expr { 100 * $load_leakage / $load }]]
}
if { $ratio > $limit } {
  puts [format "IDLE POWER FAIL: idle is %.2f%% of full load, above %.0f%%" [expr { $ratio * 100 }] [expr { $limit * 100 }]]
  exit 1
}
puts [format "IDLE POWER PASS: idle is %.2f%% of full load, limit %.0f%%" [expr { $ratio * 100 }] [expr { $limit * 100 }]]
