# CHAIN CHANNEL FROM THE PLACED COLUMNS
# The channel is the widest vertical gap between the macros of the west
# column, found from the placed macros. The accumulator banks are found by
# their wrapper, whether a bank is one macro or two, and the results leave
# over the gap between them.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set column {}
set banks [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set left  [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  if { [regexp {(^|\W)(u_acc\d)\W} [$inst getName] -> _ bank] } {
    if { [dict exists $banks $bank] } {
      lassign [dict get $banks $bank] bank_left bank_right
      set left  [expr { min($left, $bank_left) }]
      set right [expr { max($right, $bank_right) }]
    }
    dict set banks $bank [list $left $right]
  } elseif { $left < $die_width / 2 } {
    lappend column [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
if { [dict size $banks] != 2 } {
  utl::error FLW 906 "Expected two accumulator banks, found [dict size $banks]."
}
set column [lsort -real -index 0 $column]
set channel_low 0
set channel_high 0
for { set i 1 } { $i < [llength $column] } { incr i } {
  set low  [lindex $column [expr { $i - 1 }] 1]
  set high [lindex $column $i 0]
  if { $high - $low > $channel_high - $channel_low } {
    set channel_low  $low
    set channel_high $high
  }
}
set accumulators [lsort -real -index 0 [dict values $banks]]
set results_low  [lindex $accumulators 0 1]
set results_high [lindex $accumulators 1 0]

# Pins of a group are spread at a fixed pitch around a centre, snapped to
# the layer's tracks, so that partners on opposite edges match exactly.
proc place_pin_row { names layer edge centre pitch } {
  upvar die_width die_width die_height die_height
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if { $edge eq "west" || $edge eq "east" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [ord::dbu_to_microns [lindex $tracks 0]]
  set step   [ord::dbu_to_microns [expr { [lindex $tracks 1] - [lindex $tracks 0] }]]
  set first [expr { $centre - $pitch * ([llength $names] - 1) / 2.0 }]
  set index 0
  foreach name $names {
    set along [expr { $first + $index * $pitch }]
    set along [expr { $origin + round(($along - $origin) / $step) * $step }]
    switch $edge {
      west  { set location "0 $along" }
      east  { set location "$die_width $along" }
      south { set location "$along 0" }
      north { set location "$along $die_height" }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# CHAIN, WEST AND EAST
set chain_centre [expr { ($channel_low + $channel_high) / 2.0 }]
set west [concat [port_names cin_data*] [port_names cin_tag*] [port_names cin_valid]]
set east [concat [port_names cout_data*] [port_names cout_tag*] [port_names cout_valid]]
place_pin_row $west M4 west $chain_centre 0.144
place_pin_row $east M4 east $chain_centre 0.144

# RESULTS, NORTH
set results [concat [port_names res_data*] [port_names res_valid] [port_names res_ready]]
place_pin_row $results M5 north [expr { ($results_low + $results_high) / 2.0 }] 0.192

# CLOCKS, AHB-LITE AND SCAN, SOUTH
# clk sits at the centre, the fabric side to the west of it and scan to the east.
set centre [expr { $die_width / 2.0 }]
set fabric [concat [port_names ahb_addr*] [port_names ahb_wdata*] [port_names ahb_rdata*] \
  [port_names {ahb_sel ahb_trans* ahb_write ahb_size* ahb_ready ahb_readyout ahb_resp}] \
  [port_names irq_done] [port_names hresetn] [port_names hclk] [port_names rst_n]]
set test [concat [port_names scan_en] [port_names scan_in*] [port_names scan_out*]]
place_pin_row clk M5 south $centre 0.48
place_pin_row $fabric M5 south [expr { $centre - 0.96 - 0.48 * ([llength $fabric] - 1) / 2.0 }] 0.48
place_pin_row $test M5 south [expr { $centre + 0.96 + 0.48 * ([llength $test] - 1) / 2.0 }] 0.48

set unplaced 0
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::warn FLW 902 "Port [$bterm getName] has no place."
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::error FLW 903 "$unplaced ports have no place."
}
