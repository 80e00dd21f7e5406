# CLOCK WIRES
# The platform's estimate takes clock wires at 51 ohm/um, almost three
# times what the tree gets on M5, and the builder would then add levels.
set_wire_rc -clock -layer M5

# UNIT CLOCK GATES AT THE FIRST BRANCH
# Placement leaves each gate at the centre of its own registers. Every gate
# is moved to the centre of all core clock sinks, where the trunk from the
# clk pin first branches, so that the whole tree of a unit lies behind its
# gate and the gated branches start level.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
set gates {}
set sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend sinks [$load getInst]
      }
    }
  } else {
    lappend sinks $inst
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

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach gate $gates {
  set column [expr { $index % 2 }]
  set row [expr { $index / 2 }]
  set x [expr { $centre_x + ($column == 0 ? -1 : 1) * 1500 }]
  set y [expr { $centre_y + ($row - [llength $gates] / 4) * $row_height }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr index
}
utl::info FLW 931 [format "Moved %d clock gates to %.2f %.2f um." [llength $gates] \
  [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
detailed_placement
