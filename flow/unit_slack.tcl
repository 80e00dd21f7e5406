# INPUTS
foreach name {UNIT_SLOW_LIBS UNIT_FAST_LIBS UNIT_DB UNIT_SDC UNIT_RC UNIT_PARASITICS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "UNIT SLACK FAIL: $name is not set"
    exit 1
  }
}
define_corners slow fast
foreach lib $::env(UNIT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(UNIT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(UNIT_DB)
read_sdc $::env(UNIT_SDC)
source $::env(UNIT_RC)

# Placement estimates wires from the cells' positions, and global routing
# from the routing guides, which only a globally routed database holds.
switch $::env(UNIT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    puts "UNIT SLACK FAIL: UNIT_PARASITICS is $::env(UNIT_PARASITICS), not placement or global_routing"
    exit 1
  }
}

# SETUP SLACK BY UNIT AT SS
# The worst setup path into each unit's registers and into the result
# ports, for judging a floorplan at placement and at global routing.
proc unit_registers { pattern } {
  set found {}
  foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if { [regexp $pattern $name] && [get_property [get_lib_cells -of $inst] is_sequential] } {
      lappend found {*}[get_pins -of $inst -filter "direction == input && is_clock == 0"]
    }
  }
  return $found
}

foreach {unit pattern} {
  slices      {^u_engine\.g_slice}
  scatter     {^u_engine\.u_scatter\.}
  accumulators {^u_engine\.u_acc\d\.}
  requant     {^u_engine\.u_requant\.g_bank}
  row_queue   {^u_engine\.u_requant\.(fifo_data|res_data|res_valid|res_last)}
  gather      {^u_engine\.u_gather\.}
  grouping    {^u_engine\.u_group\.}
  control     {^(u_ctrl|u_ahb)\.}
  chain_east  {^u_chain\.cout_}
} {
  set pins [unit_registers $pattern]
  if { [llength $pins] == 0 } {
    puts "UNIT SLACK FAIL: no register matches $pattern"
    exit 1
  }
  puts "UNIT SLACK $unit ([llength $pins] register inputs)"
  report_checks -to $pins -path_delay max -scenes slow -group_path_count 1 -format end
}
puts "UNIT SLACK res_* ports"
report_checks -to [get_ports res_*] -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -to [get_ports res_*] -path_delay min -scenes fast -group_path_count 1 -format end

# The chain crosses the block between the port registers, so a floorplan
# that moves the channel shows in the paths from cin_* and to cout_*.
puts "UNIT SLACK cin_* ports"
report_checks -from [get_ports cin_*] -path_delay max -scenes slow -group_path_count 3 -format end
puts "UNIT SLACK cout_* ports"
report_checks -to [get_ports cout_*] -path_delay max -scenes slow -group_path_count 3 -format end
puts "UNIT SLACK WRITTEN"
