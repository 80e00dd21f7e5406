# INPUTS
foreach name {ECO_PLAN ECO_START_DB ECO_SDC ECO_SLOW_LIBS ECO_FAST_LIBS ECO_RC ECO_RULES ECO_RESULTS ECO_REPORTS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 960 "Spare ECO: $name is not set."
  }
}
foreach path [concat $::env(ECO_PLAN) $::env(ECO_START_DB) $::env(ECO_SDC) $::env(ECO_SLOW_LIBS) \
                $::env(ECO_FAST_LIBS) $::env(ECO_RC) $::env(ECO_RULES)] {
  if { ![file readable $path] } {
    utl::error FLW 961 "Spare ECO: cannot read $path."
  }
}
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)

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
set block [ord::get_db_block]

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

# PLAN
# Each line moves one pin of a spare or of a start cell to a net, which is
# made where it is new. The plan names the net that the pin leaves, and a
# pin found on another net stops the run, since the plan was then made for
# another database.
set moves {}
set plan [open $::env(ECO_PLAN)]
while { [gets $plan line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { [lindex $line 0] ne "eco_connect" || [llength $line] != 5 } {
    utl::error FLW 962 "Spare ECO: cannot read plan line: $line"
  }
  lappend moves [lrange $line 1 end]
}
close $plan
if { [llength $moves] == 0 } {
  utl::error FLW 963 "Spare ECO: the plan moves no pin."
}

# Cells, pins and their nets as they start
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Endpoints of the change: the data pins that the plan moves, and every
# endpoint behind a start cell's moved input.
set endpoints {}
set moved_inputs {}
foreach move $moves {
  lassign $move inst_name pin_name net_name old_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 964 "Spare ECO: no cell $inst_name."
  }
  if { [[$inst getMaster] isSequential] && $pin_name eq "D" } {
    dict set endpoints $inst_name/D 1
  } elseif { ![string match spare_* $inst_name] } {
    lappend moved_inputs $inst_name/$pin_name
  }
}
# Walked forward through the logic to the data pins of registers.
set frontier {}
foreach pin $moved_inputs {
  lassign [split $pin /] inst_name
  lappend frontier [$block findInst $inst_name]
}
set seen {}
while { [llength $frontier] > 0 } {
  set inst [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if { [dict exists $seen [$inst getName]] } {
    continue
  }
  dict set seen [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      set next [$sink getInst]
      if { [[$next getMaster] isSequential] } {
        if { [[$sink getMTerm] getName] eq "D" } {
          dict set endpoints [$next getName]/D 1
        }
      } elseif { ![[$next getMaster] isBlock] } {
        lappend frontier $next
      }
    }
  }
}
set endpoints [lsort [dict keys $endpoints]]
utl::info FLW 974 "Spare ECO: [llength $endpoints] endpoints behind the change."

set slack_table [open $reports/eco_slack.tsv w]
puts $slack_table "stage\tendpoint\tsetup_ss_ps\thold_ss_ps\thold_ff_ps"
proc pin_slack { pin side corner } {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $corner]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}
proc endpoint_slack { stage } {
  global endpoints slack_table
  foreach pin $endpoints {
    puts $slack_table [join [list $stage $pin [pin_slack $pin max slow] [pin_slack $pin min slow] [pin_slack $pin min fast]] "\t"]
  }
  flush $slack_table
}
endpoint_slack before
proc worst_slack { corner side } {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  if { abs($worst) > 1e6 } {
    utl::error FLW 965 "Spare ECO: no $side path is timed at the $corner corner."
  }
  return $worst
}
proc report_worst { stage } {
  foreach {check corner side} {setup slow max hold slow min hold fast min} {
    utl::info FLW 966 [format "Spare ECO %s: worst %s at %s %.2f ps." $stage $check $corner [worst_slack $corner $side]]
  }
}
report_worst before

# MOVES
set touched {}
set used {}
global_route -start_incremental
foreach move $moves {
  lassign $move inst_name pin_name net_name old_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    utl::error FLW 967 "Spare ECO: $inst_name has no pin $pin_name."
  }
  set current [$iterm getNet]
  set current_name [expr { $current eq "NULL" ? "" : [$current getName] }]
  if { $current_name ne $old_name } {
    utl::error FLW 968 "Spare ECO: $inst_name/$pin_name is on '$current_name', the plan expects '$old_name'."
  }
  # Spare cells and their tie nets are dont_touch against repair, which
  # would also refuse these moves.
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
  if { $current ne "NULL" && [$current isDoNotTouch] } {
    $current setDoNotTouch 0
  }
  if { $current ne "NULL" } {
    $iterm disconnect
    dict set touched $current_name 1
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set touched $net_name 1
  if { [string match spare_* $inst_name] } {
    dict set used $inst_name [[$inst getMaster] getName]
  }
}

# The nets that lost or gained a pin are routed again, and only those.
set clock_touched {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_touched $name
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
if { [llength $clock_touched] > 0 } {
  utl::error FLW 969 "Spare ECO: the plan touches clock nets: $clock_touched"
}
set net_list [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $net_list $name
}
close $net_list
utl::info FLW 970 "Spare ECO: [llength $moves] pins moved, [dict size $used] spare cells used, [dict size $touched] nets to route again."

# ROUTING
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# No cell may be added, so an antenna violation cannot take a diode here.
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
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
utl::info FLW 971 "Spare ECO: $drc_count DRC violations, $antennas antenna violations and [llength $unrouted] unrouted nets after routing."
if { $drc_count > 0 || $antennas > 0 || [llength $unrouted] > 0 } {
  utl::error FLW 972 "Spare ECO: the route is not clean (see $reports/eco_drc.rpt, unrouted: [lrange $unrouted 0 9])."
}

# CELLS UNCHANGED
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    lappend changed "$name added"
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if { [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
    lappend changed "$name changed"
  }
}
if { [llength $changed] > 0 || [llength [$block getInsts]] != [dict size $start_cells] } {
  utl::error FLW 973 "Spare ECO: cells were added, moved or resized: [lrange $changed 0 9]"
}
global_connect

# SLACK BEFORE AND AFTER
# The endpoints' slack is taken on the start database's extracted wires and
# again on the routed result's.
read_extracted eco_final
report_worst after
endpoint_slack after
close $slack_table
report_checks -path_delay max -through [get_nets [dict keys $touched]] -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -through [get_nets [dict keys $touched]] -scenes fast -group_path_count 10 -format end

set spare_list [open $reports/eco_spares.txt w]
foreach name [lsort [dict keys $used]] {
  puts $spare_list "$name\t[dict get $used $name]"
}
close $spare_list

# RESULT
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
