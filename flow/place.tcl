# PORT BUFFERS
# Timing-driven placement can rebuffer an input's net and take out the
# buffer that the port was given, while sign-off wants one at every port.
# Missing ones go back, and the nets from the data inputs to their buffers
# are kept from later repairs. The clock ports are left to the tree.
buffer_ports -inputs
set port_nets {}
foreach port [get_ports -filter "direction == input"] {
  if { [get_name $port] ni {clk hclk} } {
    lappend port_nets [get_nets -of_objects $port]
  }
}
set_dont_touch $port_nets

# TIMING REPAIR AFTER PLACEMENT
# The stock placement stage repairs only slew and load. Setup is repaired
# here, ahead of detailed placement, so that the placed timing is the
# starting point of the tree and not the netlist's.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# SCAN ENABLE BRANCHES
# Setup repair rebuffers the scan enable's tree with no limit on a branch's
# loads, and the floorplan check allows 64. A larger branch is split: the
# half of its loads farther from the driver along the branch's longer side
# moves to a new buffer at their centre.
proc mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / [llength $values] }]
}

proc scan_enable_nets { block } {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
      dict set nets [[$pin getNet] getName] 1
    }
  }
  return [dict keys $nets]
}

set block [ord::get_db_block]
set split_count 0
# A split leaves the branch its nearer half and the new buffer, one load
# more than half, so a branch of 128 or more loads needs another round.
for { set round 1 } { 1 } { incr round } {
  set round_count 0
  foreach name [scan_enable_nets $block] {
    set net [$block findNet $name]
    set loads {}
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    if { [llength $loads] <= 64 || $driver eq "" } {
      continue
    }
    set places {}
    foreach pin $loads {
      lassign [[$pin getInst] getLocation] x y
      lappend places [list $pin $x $y]
    }
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set driver_place [lindex [[$driver getInst] getLocation] [expr { $axis - 1 }]]
    set places [lsort -real -index $axis $places]
    set half [expr { [llength $places] / 2 }]
    set low [lrange $places 0 [expr { $half - 1 }]]
    set high [lrange $places $half end]
    set low_mean [mean [lmap place $low { lindex $place $axis }]]
    set high_mean [mean [lmap place $high { lindex $place $axis }]]
    set far [expr { abs($high_mean - $driver_place) >= abs($low_mean - $driver_place) ? $high : $low }]
    set pins [lmap place $far { set pin [lindex $place 0]; get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" }]
    set x [mean [lmap place $far { lindex $place 1 }]]
    set y [mean [lmap place $far { lindex $place 2 }]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $pins -buffer_name scan_enable_split \
      -net_name scan_enable_split -location [list [ord::dbu_to_microns [expr { round($x) }]] [ord::dbu_to_microns [expr { round($y) }]]]
    puts "scan enable branch $name: [llength $loads] loads, [llength $far] moved to a new buffer"
    incr round_count
  }
  incr split_count $round_count
  if { $round_count == 0 } {
    break
  }
  if { $round > 8 } {
    utl::error FLW 990 "Scan enable branches still over 64 loads after $round rounds of splitting."
  }
}
puts "scan enable branches split: $split_count"
