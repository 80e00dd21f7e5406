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

proc find_macro { block master_name wrapper } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name
         && [regexp "(^|\\W)${wrapper}\\W+u_macro\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one $master_name in $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

set small_width  [ord::dbu_to_microns [[[find_macro $block fakeram_256x64 u_feat0] getMaster] getWidth]]
set small_height [ord::dbu_to_microns [[[find_macro $block fakeram_256x64 u_feat0] getMaster] getHeight]]
set large_width  [ord::dbu_to_microns [[[find_macro $block fakeram7_256x256 u_acc0] getMaster] getWidth]]
set large_height [ord::dbu_to_microns [[[find_macro $block fakeram7_256x256 u_acc0] getMaster] getHeight]]

# Each column is four macros stacked from the north edge, two halos apart,
# with the chain channel between the second and the third. Heights are
# rounded down to the M4 pitch, which puts the macros' pins on track and
# keeps the gaps at least as wide as asked.
set m4_pitch 0.048
set slot_3 [expr { $core_top - $small_height }]
set slot_2 [expr { floor(($slot_3 - 2 * $halo - $small_height) / $m4_pitch) * $m4_pitch }]
set slot_1 [expr { floor(($slot_2 - $channel - $small_height) / $m4_pitch) * $m4_pitch }]
set slot_0 [expr { floor(($slot_1 - 2 * $halo - $small_height) / $m4_pitch) * $m4_pitch }]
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
set accumulator_y [expr { $core_top - $large_height }]

place_macro -macro_name [[find_macro $block fakeram7_256x256 u_acc0] getName] \
  -location "[expr { $core_left + $small_width + $side_gap }] $accumulator_y" -orientation MY
place_macro -macro_name [[find_macro $block fakeram7_256x256 u_acc1] getName] \
  -location "[expr { $east_column - $side_gap - $large_width }] $accumulator_y" -orientation R0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

source $::env(SCU_FLOW)/pins.tcl
