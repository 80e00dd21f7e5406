# REQUANTIZER REGION
# The requantizer reads the accumulators' output pins, which face the
# channel between the two banks, and drives the result pins on the north
# edge above that channel. Left free, the placer pulls its lanes to the
# south-west, toward the layer values that the sequencer hands it over a
# 96-bit bus, and the operands and results cross the die twice. The lanes,
# the layer values and the sequencer's copies of SCALE and SHIFT are held in
# a region at the mouth of the channel, so that only the 16-bit register
# writes travel south. The row queue and the result registers join the
# lanes there, because the 16 um channel has room for the scatter adders
# alone.
set block [ord::get_db_block]

# CHOSEN CELLS
# Synthesis keeps the hierarchy only in register names, so the logic in
# front of each chosen register is found by walking back from its data pin
# to the registers, ports and macros that feed it. Without its logic a
# region would keep the lanes' multipliers out of it.
proc is_register { master } {
  expr { [$master isSequential] || [$master isBlock] }
}

proc chosen_cells { block pattern } {
  set chosen [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if { [regexp $pattern [string map {\\ {}} [$inst getName]]] } {
      dict set chosen [$inst getName] $inst
      set data [$inst findITerm D]
      if { $data ne "NULL" } {
        lappend frontier $data
      }
    }
  }
  if { [dict size $chosen] == 0 } {
    utl::error FLW 914 "No register matches $pattern."
  }
  while { [llength $frontier] > 0 } {
    set iterm [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } continue
      set cell [$driver getInst]
      if { [is_register [$cell getMaster]] || [dict exists $chosen [$cell getName]] } continue
      dict set chosen [$cell getName] $cell
      foreach input [$cell getITerms] {
        if { [$input isInputSignal] } {
          lappend frontier $input
        }
      }
    }
  }
  return $chosen
}

proc cells_area { chosen } {
  set area 0.0
  dict for {name inst} $chosen {
    set master [$inst getMaster]
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  return $area
}

proc make_region { block name chosen left bottom right top } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  set registers 0
  dict for {cell inst} $chosen {
    if { [$inst getGroup] ne "NULL" } continue
    $group addInst $inst
    if { [is_register [$inst getMaster]] } {
      incr registers
    }
  }
  puts [format "%s: %d registers and %d logic cells, %.1f um2, in x %.2f to %.2f, y %.2f to %.2f um" $name \
    $registers [expr { [dict size $chosen] - $registers }] [cells_area $chosen] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
}

# ACCUMULATOR BANKS AND RESULT PINS
# A bank is the box of the macros in its wrapper, one 256x256 or a 256x64
# under a 256x128.
set banks [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![regexp {(^|\W)(u_acc\d)\W} [$inst getName] -> _ bank] } continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [dict exists $banks $bank] } {
    lassign [dict get $banks $bank] left bottom right top
    set corners [list [expr { min($left, [$box xMin]) }] [expr { min($bottom, [$box yMin]) }] \
                      [expr { max($right, [$box xMax]) }] [expr { max($top, [$box yMax]) }]]
  }
  dict set banks $bank $corners
}
if { [dict size $banks] != 2 } {
  utl::error FLW 916 "Expected two accumulator banks, found [dict size $banks]."
}
set banks [lsort -integer -index 0 [dict values $banks]]
lassign [lindex $banks 0] west_left west_bottom west_right west_top
lassign [lindex $banks 1] east_left east_bottom east_right east_top

set results_x {}
foreach term [$block getBTerms] {
  if { [string match res_* [$term getName]] } {
    lappend results_x [[$term getBBox] xMin]
  }
}
if { [llength $results_x] == 0 } {
  utl::error FLW 917 "No res_* pins found."
}
set results_x [lsort -integer $results_x]
if { [lindex $results_x 0] < $west_right || [lindex $results_x end] > $east_left } {
  utl::error FLW 918 "The res_* pins do not lie between the accumulator banks."
}

# LANES
# The lanes, their layer values and the sequencer's copies of SCALE and
# SHIFT span the channel, widened under the banks, and reach down from the
# banks' south edge as far as the cells need at the given density. The
# placer keeps other cells out of a region, so none is larger than that.
set lanes [chosen_cells $block $::env(SCU_REQUANT_REGION_MEMBERS)]
set widening [ord::microns_to_dbu $::env(SCU_REQUANT_REGION_WIDENING)]
set left [expr { $west_right - $widening }]
set right [expr { $east_left + $widening }]
set top [expr { min($west_bottom, $east_bottom) }]

# Spare islands are placed in the region after the first placement, so
# their area is counted in now.
set spare_area 0.0
if { [env_var_exists_and_non_empty SCU_SPARES_TCL] } {
  set island_area 0.0
  foreach {master_name count} [concat $::env(SCU_SPARE_MIX) $::env(SCU_SPARE_TIE) 1] {
    set master [[ord::get_db] findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 915 "No spare cell $master_name in the libraries."
    }
    set island_area [expr { $island_area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  set spare_area [expr { $island_area * $::env(SCU_SPARE_REQUANT_ISLANDS) }]
  puts [format "requant_lanes: %.1f um2 kept for %d spare islands" $spare_area $::env(SCU_SPARE_REQUANT_ISLANDS)]
}
set depth [expr { ([cells_area $lanes] + $spare_area) / $::env(SCU_REQUANT_REGION_DENSITY) / [ord::dbu_to_microns [expr { $right - $left }]] }]
make_region $block requant_lanes $lanes $left [expr { $top - [ord::microns_to_dbu $depth] }] $right $top

