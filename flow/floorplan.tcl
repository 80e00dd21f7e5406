# MACRO COLUMNS AND ACCUMULATORS
# Macros are found by master and by the name of their wrapper instance, so
# that the script holds for any hierarchy separator of the netlist.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set halo        [lindex $::env(MACRO_PLACE_HALO) 0]
set channel     $::env(SCU_CHAIN_CHANNEL)

# single: one 256x256 for each accumulator bank (release 2.2)
# stacked: a 256x64 under a 256x128 for each bank (scu_acc192)
set arrangement single
if { [info exists ::env(SCU_ACCUMULATORS)] } {
  set arrangement $::env(SCU_ACCUMULATORS)
}
if { $arrangement ni {single stacked} } {
  utl::error FLW 904 "SCU_ACCUMULATORS is single or stacked, not '$arrangement'."
}

proc find_macro { block master_name wrapper { leaf u_macro } } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name
         && [regexp "(^|\\W)${wrapper}\\W+${leaf}\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one $master_name $leaf in $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [macro_size [find_macro $block fakeram_256x64 u_feat0]] small_width small_height

# Each column is four macros stacked from the north edge, two halos apart,
# with the chain channel in one of the gaps: between the second and the
# third macro beside a single bank, and between the third and the fourth
# beside a stacked one, whose 130 um would cross it there. Heights are
# rounded down to the M4 pitch, which puts the macros' pins on track and
# keeps the gaps at least as wide as asked.
set m4_pitch 0.048
if { $arrangement eq "single" } {
  set gap_1 $channel
  set gap_0 [expr { 2 * $halo }]
} else {
  set gap_1 [expr { 2 * $halo }]
  set gap_0 $channel
}
set slot_3 [expr { $core_top - $small_height }]
set slot_2 [expr { floor(($slot_3 - 2 * $halo - $small_height) / $m4_pitch) * $m4_pitch }]
set slot_1 [expr { floor(($slot_2 - $gap_1 - $small_height) / $m4_pitch) * $m4_pitch }]
set slot_0 [expr { floor(($slot_1 - $gap_0 - $small_height) / $m4_pitch) * $m4_pitch }]
set east_column [expr { $core_right - $small_width }]

place_macro -macro_name [[find_macro $block fakeram_256x64 u_pair0] getName] -location "$core_left $slot_0" -orientation MY
place_macro -macro_name [[find_macro $block fakeram_256x64 u_pair1] getName] -location "$core_left $slot_1" -orientation MY
place_macro -macro_name [[find_macro $block fakeram_256x64 u_feat0] getName] -location "$core_left $slot_2" -orientation MY
place_macro -macro_name [[find_macro $block fakeram_256x64 u_feat1] getName] -location "$core_left $slot_3" -orientation MY

place_macro -macro_name [[find_macro $block fakeram_256x64 u_wgt0] getName] -location "$east_column $slot_0" -orientation R0
place_macro -macro_name [[find_macro $block fakeram_256x64 u_wgt1] getName] -location "$east_column $slot_1" -orientation R0
place_macro -macro_name [[find_macro $block fakeram_256x64 u_wgt2] getName] -location "$east_column $slot_2" -orientation R0
place_macro -macro_name [[find_macro $block fakeram_256x64 u_wgt3] getName] -location "$east_column $slot_3" -orientation R0

# The scatter adders sit between the accumulators' pins and take all the
# width that is left once each accumulator keeps two halos from its column.
set side_gap [expr { 2 * $halo }]
if { $arrangement eq "single" } {
  set acc0 [find_macro $block fakeram7_256x256 u_acc0]
  set acc1 [find_macro $block fakeram7_256x256 u_acc1]
  lassign [macro_size $acc0] large_width large_height
  set accumulator_y [expr { $core_top - $large_height }]

  place_macro -macro_name [$acc0 getName] \
    -location "[expr { $core_left + $small_width + $side_gap }] $accumulator_y" -orientation MY
  place_macro -macro_name [$acc1 getName] \
    -location "[expr { $east_column - $side_gap - $large_width }] $accumulator_y" -orientation R0
} else {
  # STACKED BANKS
  # The 256x128 (columns 0 to 3) stands flush with the core top and the
  # 256x64 (columns 4 and 5) under it, two halos apart, so both face the
  # adders across the gap on one vertical line of pins.
  set low0  [find_macro $block fakeram_256x128 u_acc0 u_macro_low]
  set high0 [find_macro $block fakeram_256x64 u_acc0 u_macro_high]
  set low1  [find_macro $block fakeram_256x128 u_acc1 u_macro_low]
  set high1 [find_macro $block fakeram_256x64 u_acc1 u_macro_high]
  lassign [macro_size $low0] bank_width low_height
  lassign [macro_size $high0] high_width high_height
  if { $high_width != $bank_width } {
    utl::error FLW 905 "The two macros of a bank differ in width ($bank_width and $high_width um)."
  }
  set low_y [expr { $core_top - $low_height }]
  set high_y [expr { floor(($low_y - 2 * $halo - $high_height) / $m4_pitch) * $m4_pitch }]
  set west_bank [expr { $core_left + $small_width + $side_gap }]
  set east_bank [expr { $east_column - $side_gap - $bank_width }]

  place_macro -macro_name [$low0 getName]  -location "$west_bank $low_y"  -orientation MY
  place_macro -macro_name [$high0 getName] -location "$west_bank $high_y" -orientation MY
  place_macro -macro_name [$low1 getName]  -location "$east_bank $low_y"  -orientation R0
  place_macro -macro_name [$high1 getName] -location "$east_bank $high_y" -orientation R0
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

source $::env(SCU_FLOW)/pins.tcl
