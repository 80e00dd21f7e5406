# INPUTS
foreach name {ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_START_DB ECO_SDC ECO_SLOW_LIBS ECO_FAST_LIBS ECO_RC ECO_RULES ECO_DONT_USE ECO_RESULTS ECO_REPORTS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 940 "ECO: $name is not set."
  }
}
foreach path [concat $::env(ECO_START_DB) $::env(ECO_SDC) $::env(ECO_SLOW_LIBS) $::env(ECO_FAST_LIBS) \
                $::env(ECO_RC) $::env(ECO_RULES)] {
  if { ![file readable $path] } {
    utl::error FLW 941 "ECO: cannot read $path."
  }
}
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)

set step_start [clock seconds]
proc step_done { name } {
  global step_start
  utl::info FLW 942 [format "ECO step %s took %d s." $name [expr { [clock seconds] - $step_start }]]
  set step_start [clock seconds]
}

# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
source $::env(ECO_RC)
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The platform has one set of extraction rules, so both corners read the
# same SPEF. It is read ahead of the constraints, so that the port budgets
# count from the mean clock arrival on the extracted wires, as in sign-off.
proc read_extracted { name } {
  set spef $::env(ECO_RESULTS)/$name.spef
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  file delete $spef
}
read_extracted eco_start

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
step_done load

# SLACK
# Setup is judged at the slow corner and hold at both. A check without any
# path means that the constraints were not read as meant.
set slack_table [open $reports/eco_slack.tsv w]
puts $slack_table "stage\tcheck\tcorner\tworst_ps\ttotal_ps"
proc worst_slack { corner side } {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  if { abs($worst) > 1e6 } {
    utl::error FLW 943 "ECO: no $side path is timed at the $corner corner."
  }
  return $worst
}
proc report_slack { stage } {
  global slack_table
  foreach {check corner side} {setup slow max hold slow min hold fast min} {
    set worst [worst_slack $corner $side]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    utl::info FLW 944 [format "ECO %s: %s at %s, worst %.2f ps, total %.2f ps." $stage $check $corner $worst $total]
    puts $slack_table [format "%s\t%s\t%s\t%.2f\t%.2f" $stage $check $corner $worst $total]
  }
  flush $slack_table
}
report_slack before
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# START STATE
# Cells by master, place and status, and nets by the pins that they join,
# to find what the repair changed.
set start_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# CLOCK TREE AND PORTS UNTOUCHED
# Every clock net and every cell on one, registers and SRAMs included, is
# dont_touch. A resized register would move its clock pin and have its leaf
# net routed again, so registers only get hold buffers ahead of their inputs.
set clock_nets 0
set clock_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
foreach name [dict keys $clock_cells] {
  set_dont_touch [get_cells $name]
}
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && ![$net isSpecial] } {
    set_dont_touch [get_nets [$net getName]]
    incr port_nets
  }
}
if { $clock_nets == 0 } {
  utl::error FLW 945 "ECO: the start database has no clock net."
}
utl::info FLW 946 "ECO: $clock_nets clock nets, [dict size $clock_cells] cells on them and $port_nets port nets are dont_touch."

# FILLERS OUT
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    dict set fill_masters [$master getName] 1
  }
}
set fill_masters [lsort [dict keys $fill_masters]]
remove_fillers

# ROUTING LAYERS
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
step_done prepare

# REPAIR
# Margins, in ps, from the make include. Timing here is on extracted wires,
# so the margins cover the new cells' own wires, which are estimated until
# they are routed, and the difference to sign-off's own sessions: sign-off
# times hold at FF a few ps below this two-corner session, and a block's
# hold reads 4 to 6 ps worse in the flat timing of the array than alone.
# Each repair runs only where an end misses its margin, because hold repair
# also pads ends that meet it narrowly. Buffers are never removed and logic
# is never restructured, so the netlist differs in sizes and buffers only.
# The functional constraints hold scan_en at 0, and this session then
# gives its tree no slew, while sign-off judges the slew there in every
# mode (0.36 ns against 0.32 on one branch of the base). Slew and
# capacitance are repaired with scan_en free, to a margin.
unset_case_analysis [get_ports scan_en]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
utl::info FLW 947 "ECO: $slew_violations slew and $cap_violations capacitance violations before repair."
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

set setup_margin $::env(ECO_SETUP_MARGIN)
if { [worst_slack slow max] < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap,swap,buffer,clone" -skip_buffer_removal -verbose
}

set hold_margin $::env(ECO_HOLD_MARGIN)
if { min([worst_slack slow min], [worst_slack fast min]) < $hold_margin } {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
step_done repair

# CHANGED CELLS
# Cells that repair added or resized, and start cells that moved. Repair
# shifts a few neighbours of the cells that it upsizes by a site. These go
# back to their start places, and legalizing then finds room for the larger
# cells instead.
proc changed_cells { } {
  global block start_cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [[$inst getMaster] isFiller] } {
      continue
    }
    if { ![dict exists $start_cells $name] } {
      dict set changed $name added
      continue
    }
    lassign [dict get $start_cells $name] master location orient
    if { [[$inst getMaster] getName] ne $master } {
      dict set changed $name resized
    } elseif { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      dict set changed $name moved
    }
  }
  return $changed
}
set repaired [changed_cells]
set restored 0
dict for {name change} $repaired {
  if { $change eq "moved" } {
    lassign [dict get $start_cells $name] master location orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    dict unset repaired $name
    incr restored
  }
}
utl::info FLW 948 "ECO: $restored start cells that repair shifted are back in their places."

# PLACEMENT
# Start cells that kept their master are locked, so that legalizing moves
# only the new and the resized cells, and each gets its own status back.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $repaired $name] || ![dict exists $start_cells $name] } {
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed [changed_cells]
step_done place

# NETS TO ROUTE AGAIN
# A net is routed again where its pins changed, or where one of its cells
# was added, moved or resized. A cell swapped for another threshold voltage
# keeps the pin shapes and metal obstructions of its footprint, and only its
# implant layers differ, so its nets keep their wires.
proc footprint { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { [$layer getType] in {ROUTING CUT} } {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

set reroute {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net] } {
    dict set reroute $name 1
  }
}
set swapped 0
dict for {name change} $changed {
  set inst [$block findInst $name]
  if { $change eq "resized" } {
    lassign [dict get $start_cells $name] master location orient
    if { [$inst getLocation] eq $location && [$inst getOrient] eq $orient
         && [footprint $master] eq [footprint [[$inst getMaster] getName]] } {
      incr swapped
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] 1
    }
  }
}
set clock_rerouted {}
foreach name [dict keys $reroute] {
  if { [[$block findNet $name] getSigType] eq "CLOCK" } {
    lappend clock_rerouted $name
  }
}
if { [llength $clock_rerouted] > 0 } {
  utl::error FLW 949 "ECO: clock nets changed: [lrange $clock_rerouted 0 9]"
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set change_list [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $reroute]] {
  puts $change_list $name
}
close $change_list
utl::info FLW 950 [format "ECO: %d cells added, %d resized (%d in place on the same footprint), %d moved, %d nets to route again." \
  [llength [lsearch -all -exact [dict values $changed] added]] \
  [llength [lsearch -all -exact [dict values $changed] resized]] $swapped \
  [llength [lsearch -all -exact [dict values $changed] moved]] [dict size $reroute]]

# ROUTING
global_route -end_incremental
step_done global_route

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
step_done detailed_route

# ANTENNAS
# Nets routed again can break the antenna rules where the first route did
# not. One round of repair and routing is allowed, and what is left fails.
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
if { $antennas > 0 } {
  repair_antennas
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
}

# ROUTED CHECKS
drt::check_drc -output_file $reports/eco_drc.rpt
set markers [$block findMarkerCategory DRC]
set drc_count [expr { $markers eq "NULL" ? 0 : [$markers getMarkerCount] }]
set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
utl::info FLW 951 "ECO: $drc_count DRC violations, $antennas antenna violations and [llength $unrouted] unrouted nets after routing."
if { $drc_count > 0 || $antennas > 0 || [llength $unrouted] > 0 } {
  utl::error FLW 952 "ECO: the route is not clean (see $reports/eco_drc.rpt, unrouted: [lrange $unrouted 0 9])."
}
step_done checks

# FILLERS BACK
if { [llength $fill_masters] > 0 } {
  filler_placement $fill_masters
}
check_placement
global_connect

# SLACK AFTER
read_extracted eco_final
report_slack after
close $slack_table
if { [worst_slack slow max] < 0 || min([worst_slack slow min], [worst_slack fast min]) < 0 } {
  utl::warn FLW 954 "ECO: violations remain after the repair, see the slack table."
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis [get_ports scan_en]
utl::info FLW 953 "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after the route, scan_en free."
set_case_analysis 0 [get_ports scan_en]
step_done final_timing

# RESULT
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
