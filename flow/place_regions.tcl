# REQUANTIZER REGION
# The requantizer reads the accumulators' output pins, which face the
# channel between the two banks, and drives the result pins on the north
# edge above that channel. Left free, the placer pulls its lanes to the
# south-west, toward the layer values that the sequencer hands it over a
# 96-bit bus, and the operands and results cross the die twice. The lanes,
# the layer values and the sequencer's copies of SCALE and SHIFT are held in
# a region at the mouth of the channel, so that only the 16-bit register
# writes travel south.
set block [ord::get_db_block]

# CHOSEN CELLS
# Synthesis keeps the hierarchy only in register names, so the logic in
# front of each chosen register is found by walking back from its data pin
# to the registers, ports and macros that feed it. Without its logic the
# region would keep the lanes' multipliers out of it.
proc is_register { master } {
  expr { [$master isSequential] || [$master isBlock] }
}

set registers {}
foreach inst [$block getInsts] {
  if { [regexp $::env(SCU_REQUANT_REGION_MEMBERS) [string map {\\ {}} [$inst getName]]] } {
    lappend registers $inst
  }
}
if { [llength $registers] == 0 } {
  utl::error FLW 914 "No register matches $::env(SCU_REQUANT_REGION_MEMBERS)."
}

set chosen [dict create]
set frontier {}
foreach inst $registers {
  dict set chosen [$inst getName] $inst
  set data [$inst findITerm D]
  if { $data ne "NULL" } {
    lappend frontier $data
  }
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

set area 0.0
dict for {name inst} $chosen {
  set master [$inst getMaster]
  set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

# BOX
# The region spans the channel between the banks, widened under them, and
# reaches down from their south edge as far as the cells need at the given
# density. The placer keeps other cells out of a region, so it is kept no
# larger than that.
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x256" } {
    lappend banks [$inst getBBox]
  }
}
if { [llength $banks] != 2 } {
  utl::error FLW 911 "Expected two accumulator banks, found [llength $banks]."
}
set banks [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $banks]
set west_bank [lindex $banks 0]
set east_bank [lindex $banks 1]

set results_x {}
foreach term [$block getBTerms] {
  if { [string match res_* [$term getName]] } {
    lappend results_x [[$term getBBox] xMin]
  }
}
if { [llength $results_x] == 0 } {
  utl::error FLW 912 "No res_* pins found."
}
set results_x [lsort -integer $results_x]
if { [lindex $results_x 0] < [$west_bank xMax] || [lindex $results_x end] > [$east_bank xMin] } {
  utl::error FLW 913 "The res_* pins do not lie between the accumulator banks."
}

set widening [ord::microns_to_dbu $::env(SCU_REQUANT_REGION_WIDENING)]
set region_left [expr { [$west_bank xMax] - $widening }]
set region_right [expr { [$east_bank xMin] + $widening }]
set region_top [expr { min([$west_bank yMin], [$east_bank yMin]) }]
set width [ord::dbu_to_microns [expr { $region_right - $region_left }]]
set depth [expr { $area / $::env(SCU_REQUANT_REGION_DENSITY) / $width }]
set region_bottom [expr { $region_top - [ord::microns_to_dbu $depth] }]

set region [odb::dbRegion_create $block requant_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_left $region_bottom $region_right $region_top
set group [odb::dbGroup_create $region requant_group]
dict for {name inst} $chosen {
  $group addInst $inst
}
puts [format "requantizer region: %d registers and %d logic cells, %.1f um2, in x %.2f to %.2f, y %.2f to %.2f um" \
  [llength $registers] [expr { [dict size $chosen] - [llength $registers] }] $area \
  [ord::dbu_to_microns $region_left] [ord::dbu_to_microns $region_right] \
  [ord::dbu_to_microns $region_bottom] [ord::dbu_to_microns $region_top]]
