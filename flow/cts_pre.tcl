# CLOCK WIRES
# The platform's estimate takes clock wires at 51 ohm/um, almost three
# times what the tree gets on M5, and the builder would then add levels.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Placement leaves each gate at the centre of its own registers. Every gate
# on clk is moved to the centre of all core clock sinks, bank gates beside
# their unit gate, as the tree builder's start. The builder then places
# every gate again: on release 2.2's placement the gates ended within
# 0.54 um of where it put them without the move. The start still changes
# the tree, at the tree stage 279.6 ps insertion and 22.3 ps skew with the
# move against 277.5 and 25.4 without, and on the derivative's placement
# 314.4 and 26.0 against 321.9 and 33.8, so the move stays. A trial sets
# SCU_CTS_MOVE_GATES to 0 to leave the gates where placement put them.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
set gates {}
set nested [dict create]
set sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    lappend sinks $inst
    continue
  }
  lappend gates $inst
  dict set nested $inst {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set sink [$load getInst]
    if { ![string match ICG* [[$sink getMaster] getName]] } {
      lappend sinks $sink
      continue
    }
    dict lappend nested $inst $sink
    foreach bank_load [[[$sink findITerm GCLK] getNet] getITerms] {
      if { [$bank_load isInputSignal] } {
        lappend sinks [$bank_load getInst]
      }
    }
  }
}
if { [llength $gates] == 0 || [llength $sinks] == 0 } {
  utl::error FLW 930 "clk reaches [llength $gates] clock gates and [llength $sinks] sinks."
}
set sink_x 0.0
set sink_y 0.0
foreach inst $sinks {
  lassign [$inst getLocation] x y
  set sink_x [expr { $sink_x + $x }]
  set sink_y [expr { $sink_y + $y }]
}
set sink_count [llength $sinks]
set centre_x [expr { round($sink_x / $sink_count) }]
set centre_y [expr { round($sink_y / $sink_count) }]

set move_gates [expr { ![info exists ::env(SCU_CTS_MOVE_GATES)] || $::env(SCU_CTS_MOVE_GATES) }]
set nested_count 0
if { $move_gates } {
  # Unit gates in two columns 3 um apart, a row each, and the bank gates of
  # each unit in the row of their unit gate and the rows beside it, outward.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set step [ord::microns_to_dbu 1.5]
  set index 0
  foreach gate $gates {
    set side [expr { $index % 2 == 0 ? -1 : 1 }]
    set row [expr { $index / 2 }]
    set x [expr { $centre_x + $side * $step }]
    set y [expr { $centre_y + ($row - [llength $gates] / 4) * $row_height }]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set bank_index 0
    foreach bank [dict get $nested $gate] {
      set column [expr { 1 + $bank_index / 3 }]
      set offset [lindex {0 1 -1} [expr { $bank_index % 3 }]]
      $bank setLocation [expr { $x + $side * $column * $step }] [expr { $y + $offset * $row_height }]
      $bank setPlacementStatus PLACED
      incr bank_index
      incr nested_count
    }
    incr index
  }
  utl::info FLW 931 [format "Moved %d clock gates and %d bank gates below them to %.2f %.2f um, %d sinks." \
    [llength $gates] $nested_count [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] $sink_count]
  detailed_placement
} else {
  foreach gate $gates {
    incr nested_count [llength [dict get $nested $gate]]
  }
  utl::info FLW 933 [format "Left %d clock gates and %d bank gates below them where placement put them, %d sinks." \
    [llength $gates] $nested_count $sink_count]
}
# A trial may hold the gates where they are for the tree.
if { [info exists ::env(SCU_CTS_HOLD_GATES)] && $::env(SCU_CTS_HOLD_GATES) } {
  set hold_gates 1
} else {
  set hold_gates 0
}
if { $hold_gates } {
  foreach gate [concat $gates {*}[dict values $nested]] {
    $gate setPlacementStatus FIRM
  }
  utl::info FLW 932 "Holding [expr { [llength $gates] + $nested_count }] clock gates in place for the tree."
}
