# VERDICTS
# Every failure is printed, and any failure, or an input that cannot be
# read, ends the run with exit status 1.
set failures 0
set passes 0

proc verdict { ok name detail } {
  global failures passes
  if { $ok } {
    puts "PASS $name: $detail"
    incr passes
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish { } {
  global failures passes
  puts "$passes passed, $failures failed"
  exit [expr { $failures > 0 }]
}

proc near { a b tolerance } {
  return [expr { abs($a - $b) <= $tolerance }]
}

# INPUTS
foreach name {LAYOUT_LEFS LAYOUT_CONFIG LAYOUT_DEF LAYOUT_STAGE} {
  if { ![info exists ::env($name)] } {
    verdict 0 inputs "$name is not set"
    finish
  }
}
set stage $::env(LAYOUT_STAGE)
foreach path [concat $::env(LAYOUT_LEFS) $::env(LAYOUT_CONFIG) $::env(LAYOUT_DEF)] {
  if { ![file readable $path] } {
    verdict 0 inputs "cannot read $path"
    finish
  }
}
if { [catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
} message] } {
  verdict 0 inputs "reading the views failed: $message"
  finish
}

set settings [dict create]
foreach path $::env(LAYOUT_CONFIG) {
  set config [open $path]
  while { [gets $config line] >= 0 } {
    if { [regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
      dict set settings $key $value
    }
  }
  close $config
}
foreach key {DIE_AREA CORE_AREA MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
             MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCU_CHAIN_CHANNEL SCU_CORE_CHAINS
             GPL_TIMING_DRIVEN CORNERS} {
  if { ![dict exists $settings $key] } {
    verdict 0 settings "the flow settings do not set $key"
    finish
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um { value } {
  return [ord::dbu_to_microns $value]
}

# SETTINGS
verdict [expr { [dict get $settings MAX_ROUTING_LAYER] eq "M7" && [dict get $settings MIN_ROUTING_LAYER] eq "M2" }] \
  routing_layers "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], M7 at most"
set halo [lindex [dict get $settings MACRO_PLACE_HALO] 0]
verdict [expr { $halo == 2.0 && [dict get $settings MACRO_ROWS_HALO_X] == 2.0 && [dict get $settings MACRO_ROWS_HALO_Y] == 2.0 }] \
  halo_settings "macro halo $halo um, rows cut [dict get $settings MACRO_ROWS_HALO_X] by [dict get $settings MACRO_ROWS_HALO_Y] um"
verdict [expr { [dict get $settings GPL_TIMING_DRIVEN] == 1 && [dict get $settings CORNERS] eq "slow fast" }] \
  placement_settings "timing-driven placement [dict get $settings GPL_TIMING_DRIVEN], corners [dict get $settings CORNERS]"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
lassign [dict get $settings DIE_AREA] die_x0 die_y0 die_x1 die_y1
verdict [expr { [near $die_width [expr { $die_x1 - $die_x0 }] 0.001] && [near $die_height [expr { $die_y1 - $die_y0 }] 0.001] }] \
  outline "die $die_width x $die_height um as set"
set pitch_count [expr { $die_width / 8.64 }]
verdict [near $pitch_count [expr { round($pitch_count) }] 1e-6] outline_width "$die_width um = [expr { round($pitch_count) }] x 8.64 um"
set pitch_count [expr { $die_height / 8.64 }]
verdict [near $pitch_count [expr { round($pitch_count) }] 1e-6] outline_height "$die_height um = [expr { round($pitch_count) }] x 8.64 um"
set aspect [expr { $die_height / $die_width }]
verdict [expr { $aspect >= 1.8 && $aspect <= 2.2 }] outline_aspect [format "height %.2f times the width" $aspect]

lassign [dict get $settings CORE_AREA] core_left core_bottom core_right core_top
set core_area [expr { ($core_right - $core_left) * ($core_top - $core_bottom) }]
set rows_box [list 1e9 1e9 -1e9 -1e9]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_box [list [expr { min([lindex $rows_box 0], [um [$box xMin]]) }] [expr { min([lindex $rows_box 1], [um [$box yMin]]) }] \
                     [expr { max([lindex $rows_box 2], [um [$box xMax]]) }] [expr { max([lindex $rows_box 3], [um [$box yMax]]) }]]
}
verdict [expr { [near [lindex $rows_box 0] $core_left 0.06] && [near [lindex $rows_box 1] $core_bottom 0.3]
                && [near [lindex $rows_box 2] $core_right 0.06] && [near [lindex $rows_box 3] $core_top 0.3] }] \
  core "rows span $rows_box against the core $core_left $core_bottom $core_right $core_top"

# Utilization counts the cells at their synthesized size, so each scan flop
# is taken at the size of the flop that it replaced, and taps are left out.
set synthesized_area 0.0
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  set placed_area [expr { $placed_area + $area }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set master_name [$master getName]
  if { [string match TAPCELL* $master_name] } {
    continue
  }
  if { [regexp {^SDFHx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    set plain [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$flavour]
    if { $plain ne "NULL" } {
      set area [expr { [um [$plain getWidth]] * [um [$plain getHeight]] }]
    }
  }
  set synthesized_area [expr { $synthesized_area + $area }]
}
set utilization [expr { 100.0 * ($synthesized_area + $macro_area) / $core_area }]
set placed_utilization [expr { 100.0 * $placed_area / $core_area }]
# The outline of 129.60 x 241.92 um started at 60.9% in release 2.0, above
# the 54% that the first outline met, to recover the area that 54% left
# unused. Release 2.2's single queue entry keeps the outline and starts at
# (6,954 + 11,204) / 30,382 = 59.8% (architecture plan, release 2.2). The
# stacked banks of scu_acc192 take 9,831 um2 of SRAM in 14 by 28 pitches
# and start at (7,022 + 9,831) / 28,330 = 59.5%.
set arrangement single
if { [dict exists $settings SCU_ACCUMULATORS] } {
  set arrangement [dict get $settings SCU_ACCUMULATORS]
}
switch $arrangement {
  single  { set start_utilization 59.8 }
  stacked { set start_utilization 59.5 }
  default {
    verdict 0 settings "SCU_ACCUMULATORS is single or stacked, not '$arrangement'"
    finish
  }
}
if { $stage eq "floorplan" } {
  verdict [expr { abs($utilization - $start_utilization) <= 1.0 }] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), %.1f%% +- 1 asked; %.1f%% needs a core of %.0f um2" \
      $utilization $synthesized_area $macro_area $core_area $start_utilization $start_utilization \
      [expr { ($synthesized_area + $macro_area) / $start_utilization * 100.0 }]]
} else {
  verdict [expr { $placed_utilization <= 70.0 }] placed_utilization [format "%.1f%% with taps and repair, 70%% at most" $placed_utilization]
}

# MACROS
proc find_macro { block master_name wrapper leaf } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name
         && [regexp "(^|\\W)${wrapper}\\W+${leaf}\$" [$inst getName]] } {
      return $inst
    }
  }
  return "NULL"
}

# Name in the check, wrapper, leaf instance and master of every macro
set expected {u_pair0 u_pair0 u_macro fakeram_256x64 u_pair1 u_pair1 u_macro fakeram_256x64
              u_feat0 u_feat0 u_macro fakeram_256x64 u_feat1 u_feat1 u_macro fakeram_256x64
              u_wgt0 u_wgt0 u_macro fakeram_256x64 u_wgt1 u_wgt1 u_macro fakeram_256x64
              u_wgt2 u_wgt2 u_macro fakeram_256x64 u_wgt3 u_wgt3 u_macro fakeram_256x64}
if { $arrangement eq "single" } {
  lappend expected u_acc0 u_acc0 u_macro fakeram7_256x256 u_acc1 u_acc1 u_macro fakeram7_256x256
  set bank_macros {u_acc0 {u_acc0} u_acc1 {u_acc1}}
  set north_macros {u_feat1 u_wgt3 u_acc0 u_acc1}
} else {
  lappend expected u_acc0_low u_acc0 u_macro_low fakeram_256x128 u_acc0_high u_acc0 u_macro_high fakeram_256x64 \
                   u_acc1_low u_acc1 u_macro_low fakeram_256x128 u_acc1_high u_acc1 u_macro_high fakeram_256x64
  set bank_macros {u_acc0 {u_acc0_low u_acc0_high} u_acc1 {u_acc1_low u_acc1_high}}
  set north_macros {u_feat1 u_wgt3 u_acc0_low u_acc1_low}
}
set macros [dict create]
foreach {key wrapper leaf master_name} $expected {
  set inst [find_macro $block $master_name $wrapper $leaf]
  if { $inst eq "NULL" } {
    verdict 0 macros "no $master_name $leaf in $wrapper"
    finish
  }
  set box [$inst getBBox]
  dict set macros $key [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] $inst]
}
set block_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr block_count
  }
}
verdict [expr { $block_count == [dict size $macros] }] macro_count "$block_count macros, [dict size $macros] expected"
proc edge { macros wrapper index } {
  return [lindex [dict get $macros $wrapper] $index]
}

foreach wrapper {u_pair0 u_pair1 u_feat0 u_feat1} partner {u_wgt0 u_wgt1 u_wgt2 u_wgt3} {
  verdict [expr { [edge $macros $wrapper 4] eq "MY" && [near [edge $macros $wrapper 0] $core_left 0.06] }] \
    macro_$wrapper "[edge $macros $wrapper 4] at x [edge $macros $wrapper 0], west column, pins east"
  verdict [expr { [edge $macros $partner 4] eq "R0" && [near [edge $macros $partner 2] $core_right 0.5] }] \
    macro_$partner "[edge $macros $partner 4] at x [edge $macros $partner 0], east column, pins west"
  verdict [near [edge $macros $wrapper 1] [edge $macros $partner 1] 0.001] row_$wrapper "$wrapper and $partner at the same height"
}
set order_ok 1
foreach {lower upper} {u_pair0 u_pair1 u_pair1 u_feat0 u_feat0 u_feat1 u_wgt0 u_wgt1 u_wgt1 u_wgt2 u_wgt2 u_wgt3} {
  if { [edge $macros $lower 3] >= [edge $macros $upper 1] } {
    set order_ok 0
  }
}

# The channel lies under the lowest accumulator macro: between the second
# and third macro of each column beside single banks, and between the first
# and second beside stacked ones.
if { $arrangement eq "single" } {
  set channel_below u_pair1
  set channel_above u_feat0
  set order "pair0, pair1, channel, feat0, feat1"
} else {
  set channel_below u_pair0
  set channel_above u_pair1
  set order "pair0, channel, pair1, feat0, feat1"
}
verdict $order_ok column_order "$order and wgt0 to wgt3 from south to north"

set channel_low  [edge $macros $channel_below 3]
set channel_high [edge $macros $channel_above 1]
set channel [dict get $settings SCU_CHAIN_CHANNEL]
verdict [near [expr { $channel_high - $channel_low }] $channel 0.1] chain_channel \
  [format "%.2f um between %.2f and %.2f, %.1f asked" [expr { $channel_high - $channel_low }] $channel_low $channel_high $channel]

foreach wrapper $north_macros {
  verdict [near [edge $macros $wrapper 3] $core_top 0.1] flush_$wrapper "top at [edge $macros $wrapper 3], core top $core_top"
}

# A bank's macros all face the gap: mirrored in the west bank, pins east,
# and unmirrored in the east bank, pins west.
set bank_box [dict create]
foreach {bank members} $bank_macros {
  set box [lrange [dict get $macros [lindex $members 0]] 0 3]
  foreach member $members {
    lassign $box left bottom right top
    set box [list [expr { min($left, [edge $macros $member 0]) }] [expr { min($bottom, [edge $macros $member 1]) }] \
                  [expr { max($right, [edge $macros $member 2]) }] [expr { max($top, [edge $macros $member 3]) }]]
  }
  dict set bank_box $bank $box
}
set facing_ok 1
set orientations {}
foreach {bank orientation} {u_acc0 MY u_acc1 R0} {
  foreach member [dict get $bank_macros $bank] {
    lappend orientations "$member [edge $macros $member 4]"
    if { [edge $macros $member 4] ne $orientation } {
      set facing_ok 0
    }
  }
}
set facing_gap [expr { [lindex [dict get $bank_box u_acc1] 0] - [lindex [dict get $bank_box u_acc0] 2] }]
verdict [expr { $facing_ok && $facing_gap > 0 }] accumulators \
  "[join $orientations {, }], pins facing across [format %.1f $facing_gap] um"
set lowest [expr { min([lindex [dict get $bank_box u_acc0] 1], [lindex [dict get $bank_box u_acc1] 1]) }]
verdict [expr { $lowest > $channel_high }] accumulators_above_channel \
  "accumulators from y $lowest, channel top $channel_high"

# Stacked banks keep both macros on one line of pins, the 256x64 two halos
# under the 256x128, so the bank is 130 um tall.
if { $arrangement eq "stacked" } {
  foreach bank {u_acc0 u_acc1} {
    set low ${bank}_low
    set high ${bank}_high
    set between [expr { [edge $macros $low 1] - [edge $macros $high 3] }]
    set pin_edge [expr { $bank eq "u_acc0" ? 2 : 0 }]
    verdict [expr { [near [edge $macros $low $pin_edge] [edge $macros $high $pin_edge] 0.001]
                    && $between >= 2 * $halo - 0.001 && $between <= 2 * $halo + 0.1 }] stack_$bank \
      [format "256x64 %.2f um under the 256x128, pin edges at x %.2f and %.2f, bank %.2f um tall" \
        $between [edge $macros $low $pin_edge] [edge $macros $high $pin_edge] \
        [expr { [edge $macros $low 3] - [edge $macros $high 1] }]]
  }
}

# Macros keep their halos clear of each other, and pins on M4 tracks.
set spacing_ok 1
set names [dict keys $macros]
foreach first $names {
  foreach second $names {
    if { $first >= $second } {
      continue
    }
    set gap_x [expr { max([edge $macros $second 0] - [edge $macros $first 2], [edge $macros $first 0] - [edge $macros $second 2]) }]
    set gap_y [expr { max([edge $macros $second 1] - [edge $macros $first 3], [edge $macros $first 1] - [edge $macros $second 3]) }]
    if { max($gap_x, $gap_y) < 2 * $halo - 0.001 } {
      puts "  $first and $second are [format %.3f [expr { max($gap_x, $gap_y) }]] um apart"
      set spacing_ok 0
    }
  }
}
verdict $spacing_ok macro_spacing "every pair of macros at least [expr { 2 * $halo }] um apart"

set track_ok 1
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch  [expr { [lindex $m4_tracks 1] - $m4_origin }]
foreach wrapper $names {
  set inst [edge $macros $wrapper 5]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    foreach shape [$iterm getGeometries] {
      set rect [lindex $shape 1]
      set centre [expr { ([$rect yMin] + [$rect yMax]) / 2 }]
      if { ($centre - $m4_origin) % $m4_pitch != 0 } {
        set track_ok 0
      }
    }
  }
}
verdict $track_ok macro_tracks "every macro signal pin centred on an M4 track"

# KEEP-OUTS
set keepout_ok 1
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach wrapper $names {
    if { [um [$box xMax]] > [edge $macros $wrapper 0] - $halo + 0.001 && [um [$box xMin]] < [edge $macros $wrapper 2] + $halo - 0.001
         && [um [$box yMax]] > [edge $macros $wrapper 1] - $halo + 0.001 && [um [$box yMin]] < [edge $macros $wrapper 3] + $halo - 0.001 } {
      puts "  row [$row getName] enters the halo of $wrapper"
      set keepout_ok 0
    }
  }
}
# Tie cells stand on their loads' pins, some of them SRAM pins, until
# placement legalizes them, so the floorplan is judged without them.
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  if { $stage eq "floorplan" && [string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach wrapper $names {
    if { [um [$box xMax]] > [edge $macros $wrapper 0] - $halo + 0.001 && [um [$box xMin]] < [edge $macros $wrapper 2] + $halo - 0.001
         && [um [$box yMax]] > [edge $macros $wrapper 1] - $halo + 0.001 && [um [$box yMin]] < [edge $macros $wrapper 3] + $halo - 0.001 } {
      incr intruders
    }
  }
}
verdict [expr { $keepout_ok && $intruders == 0 }] keepouts "no row and no cell within $halo um of a macro ($intruders cells inside)"

# PINS
proc pin_shape { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  if { $bpin eq "" } {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
}

set sides [dict create west {} east {} north {} south {} none {}]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set shape [pin_shape $block [$bterm getName]]
  if { $shape eq {} } {
    dict lappend sides none [$bterm getName]
    continue
  }
  lassign $shape x0 y0 x1 y1 layer
  if { $x0 <= 0.0 } {
    set side west
  } elseif { $x1 >= $die_width } {
    set side east
  } elseif { $y0 <= 0.0 } {
    set side south
  } elseif { $y1 >= $die_height } {
    set side north
  } else {
    set side none
  }
  dict lappend sides $side [list [$bterm getName] $x0 $y0 $x1 $y1 $layer]
}
verdict [expr { [llength [dict get $sides none]] == 0 }] pins_placed "[llength [dict get $sides none]] ports off the edges or unplaced"

proc side_check { sides side pattern layer } {
  set wrong {}
  foreach pin [dict get $sides $side] {
    lassign $pin name x0 y0 x1 y1 pin_layer
    if { ![regexp $pattern $name] || $pin_layer ne $layer } {
      lappend wrong "$name on $pin_layer"
    }
  }
  return $wrong
}
foreach {side pattern layer} {west {^cin_} M4 east {^cout_} M4 north {^res_} M5
                              south {^(ahb_|irq_done$|clk$|rst_n$|hclk$|hresetn$|scan_)} M5} {
  set wrong [side_check $sides $side $pattern $layer]
  verdict [expr { [llength $wrong] == 0 && [llength [dict get $sides $side]] > 0 }] pins_$side \
    "[llength [dict get $sides $side]] pins, [llength $wrong] wrong: [lrange $wrong 0 4]"
}

set pairing_ok 1
set channel_ok 1
foreach pin [dict get $sides west] {
  lassign $pin name x0 y0 x1 y1 layer
  set partner [pin_shape $block [regsub {^cin_} $name cout_]]
  if { $partner eq {} || [lindex $partner 1] != $y0 || [lindex $partner 3] != $y1 || [lindex $partner 4] ne $layer
       || ![near [expr { $x1 - $x0 }] [expr { [lindex $partner 2] - [lindex $partner 0] }] 0.0005] } {
    puts "  $name at $y0 to $y1 on $layer has partner $partner"
    set pairing_ok 0
  }
  if { $y0 < $channel_low || $y1 > $channel_high } {
    set channel_ok 0
  }
}
verdict [expr { $pairing_ok && [llength [dict get $sides west]] == [llength [dict get $sides east]] }] cin_cout_pairs \
  "every cout pin at its cin partner's offset, size and layer"
verdict $channel_ok chain_pins_in_channel "chain pins between $channel_low and $channel_high"

set results_ok 1
foreach pin [dict get $sides north] {
  if { [lindex $pin 1] < [lindex [dict get $bank_box u_acc0] 2] || [lindex $pin 3] > [lindex [dict get $bank_box u_acc1] 0] } {
    set results_ok 0
  }
}
verdict $results_ok results_pins "res pins between the accumulators"
set clock_pin [pin_shape $block clk]
set clock_x [expr { ([lindex $clock_pin 0] + [lindex $clock_pin 2]) / 2.0 }]
verdict [expr { abs($clock_x - $die_width / 2.0) <= 0.05 * $die_width }] clock_pin [format "clk at x %.2f, centre %.2f" $clock_x [expr { $die_width / 2.0 }]]

set max_layer [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $max_layer } {
        incr high_pins
      }
    }
  }
}
verdict [expr { $high_pins == 0 }] signal_layers "$high_pins signal pin shapes above [dict get $settings MAX_ROUTING_LAYER]"

# POWER GRID
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    verdict 0 grid_$net_name "no supply net $net_name"
    continue
  }
  set layers [dict create]
  set edge_gap 1e9
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      dict incr layers $layer
      if { $layer eq "M9" } {
        set edge_gap [expr { min($edge_gap, [um [$wire xMin]], $die_width - [um [$wire xMax]]) }]
      }
    }
  }
  set missing {}
  foreach layer {M1 M2 M5 M8 M9} {
    if { ![dict exists $layers $layer] } {
      lappend missing $layer
    }
  }
  set supply_pins {}
  set bterm [$block findBTerm $net_name]
  if { $bterm ne "NULL" } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
  set supply_pins [lsort -unique $supply_pins]
  # At 1 um from each edge, straps of abutted copies stay 2 um apart, twice
  # the spacing that the deck asks between wide M9 shapes.
  verdict [expr { [llength $missing] == 0 && $supply_pins eq "M9" && $edge_gap >= 1.0 }] grid_$net_name \
    [format "layers %s, missing {%s}, pins on {%s}, M9 %.2f um clear of the east and west edges" \
      [dict keys $layers] $missing $supply_pins $edge_gap]
}

# SCAN
# The clock of a flop is traced to its port through clock gates and buffers.
proc clock_port { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        set driver_master [[$driver getMaster] getName]
        if { [string match ICG* $driver_master] } {
          set next [[$driver findITerm CLK] getNet]
        } elseif { [regexp {^(BUF|INV|CKINV|HB)} $driver_master] } {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Scan loads of a net are the SI pins and scan_out ports that it reaches
# through the buffers and inverters of repair, each with its count of
# inversions on the way, which must be even. Timing-driven placement also
# puts clock inverters (CKINVDC) on data nets, scan nets among them.
proc scan_loads { net } {
  set found {}
  set pending [list [list $net 0 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inversions depth
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [list [$bterm getName] $inversions]
      }
    }
    if { $depth > 16 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list $load $inversions]
      } elseif { [regexp {^(BUF|HB)} $load_master] } {
        lappend pending [list [[$load findITerm Y] getNet] $inversions [expr { $depth + 1 }]]
      } elseif { [regexp {^(INV|CKINV)} $load_master] } {
        lappend pending [list [[$load findITerm Y] getNet] [expr { $inversions + 1 }] [expr { $depth + 1 }]]
      }
    }
  }
  return $found
}

# The driver of a net through buffers and inverters, with the inversions.
proc source_through_buffers { net } {
  set inversions 0
  while { $net ne "NULL" } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        set driver_master [[$driver getMaster] getName]
        if { [regexp {^(BUF|HB)} $driver_master] } {
          set next [[$driver findITerm A] getNet]
        } elseif { [regexp {^(INV|CKINV)} $driver_master] } {
          set next [[$driver findITerm A] getNet]
          incr inversions
        }
      }
    }
    if { $next eq "NULL" } {
      return [list $net $inversions]
    }
    set net $next
  }
  return [list NULL $inversions]
}

set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    lappend scan_flops $inst
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
    lappend other_flops [list [$inst getName] $master_name]
  }
}
set outside {}
foreach flop $other_flops {
  lassign $flop name master_name
  if { ![string match DFFASRHQN* $master_name] || ![string match *reset* $name] } {
    lappend outside $name
  }
}
verdict [expr { [llength $scan_flops] > 0 && [llength $outside] == 0 }] scan_flops \
  "[llength $scan_flops] scan flops, [llength $other_flops] flops left out, [llength $outside] of them not a reset synchronizer: [lrange $outside 0 4]"

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_ok 1
foreach inst $scan_flops {
  lassign [source_through_buffers [[$inst findITerm SE] getNet]] net inversions
  if { $net ne $scan_enable || $inversions % 2 != 0 } {
    set enable_ok 0
  }
}
set enable_fanout 0
foreach inst $scan_flops {
  set enable_fanout [expr { max($enable_fanout, [llength [[[$inst findITerm SE] getNet] getITerms]] - 1) }]
}
verdict $enable_ok scan_enable "every SE pin driven from scan_en, at most $enable_fanout pins on one net of its tree"

if { $stage eq "place" } {
  verdict [expr { $enable_fanout <= 64 }] scan_enable_tree "scan_en reaches its pins through a buffer tree, $enable_fanout on one net, 64 at most"

  set core_chains [dict get $settings SCU_CORE_CHAINS]
  set chain_count [expr { $core_chains + 1 }]
  set visited [dict create]
  set lengths {}
  for { set index 0 } { $index < $chain_count } { incr index } {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set expected_clock [expr { $index < $core_chains ? "clk" : "hclk" }]
    if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
      verdict 0 chain_$index "scan_in\[$index\] is missing or open"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set problem ""
    set last ""
    while { $problem eq "" } {
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        set problem "[llength $loads] scan loads after $length flops"
        break
      }
      lassign [lindex $loads 0] load inversions
      if { $inversions % 2 != 0 } {
        set problem "odd inversions ahead of load $length"
        break
      }
      if { [string match scan_out* $load] } {
        if { $load ne "scan_out\[$index\]" } {
          set problem "ends at $load"
        }
        break
      }
      if { [dict exists $visited [$load getName]] } {
        set problem "meets [$load getName] twice"
        break
      }
      dict set visited [$load getName] $index
      set clock [clock_port [[$load findITerm CLK] getNet]]
      if { $clock ne $expected_clock } {
        set problem "[$load getName] is clocked by '$clock'"
        break
      }
      set last [$load getName]
      incr length
      set net [[$load findITerm QN] getNet]
    }
    if { $problem eq "" && [string match *first_stage* $last] } {
      set problem "ends on the synchronizer stage $last"
    }
    lappend lengths $length
    verdict [expr { $problem eq "" && $length > 0 }] chain_$index "$length flops on $expected_clock $problem"
  }
  verdict [expr { [dict size $visited] == [llength $scan_flops] }] chain_coverage \
    "[dict size $visited] of [llength $scan_flops] scan flops on a chain"
  set core_lengths [lrange $lengths 0 [expr { $core_chains - 1 }]]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest  [tcl::mathfunc::max {*}$core_lengths]
  verdict [expr { $longest - $shortest <= 1 + 0.02 * $longest }] chain_balance "core chains of $shortest to $longest flops"

  set unplaced 0
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
  verdict [expr { $unplaced == 0 }] placed "$unplaced instances unplaced"
}

finish
