# SPARE ISLANDS
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ISLAND MIX
set island_cells {}
foreach {master_name count} [concat $::env(SCU_SPARE_MIX) $::env(SCU_SPARE_TIE) 1] {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 980 "No spare cell $master_name in the libraries."
  }
  for { set i 0 } { $i < $count } { incr i } {
    lappend island_cells [list [$master getWidth] $master]
  }
}
set island_rows {{} {}}
set island_widths {0 0}
foreach cell [lsort -integer -decreasing -index 0 $island_cells] {
  lassign $cell width master
  set side [expr { [lindex $island_widths 1] < [lindex $island_widths 0] }]
  lset island_rows $side [concat [lindex $island_rows $side] [list $master]]
  lset island_widths $side [expr { [lindex $island_widths $side] + $width }]
}

# ROWS AND KEEP-OUTS
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set grid_origin [[[lindex $rows 0] getBBox] xMin]
set row_base [[[lindex $rows 0] getBBox] yMin]
set segments [dict create]
foreach row $rows {
  set box [$row getBBox]
  set row_base [expr { min($row_base, [$box yMin]) }]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

set ::spare_blocked [dict create]
proc spare_keep_out { x0 y0 x1 y1 row_base row_height } {
  set y [expr { $row_base + (($y0 - $row_base) / $row_height) * $row_height }]
  for { } { $y < $y1 } { incr y $row_height } {
    if { $y + $row_height > $y0 } {
      dict lappend ::spare_blocked $y [list $x0 $x1]
    }
  }
}

set halo_x [ord::microns_to_dbu [lindex $::env(SCU_SPARE_HALO) 0]]
set halo_y [ord::microns_to_dbu [lindex $::env(SCU_SPARE_HALO) end]]
foreach inst [$block getInsts] {
  if { ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    spare_keep_out [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }] $row_base $row_height
  } else {
    spare_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row_base $row_height
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row_base $row_height
}

set region [$block findRegion requant_lanes]
set group [$block findGroup requant_lanes]
if { $region eq "NULL" || $group eq "NULL" } {
  utl::error FLW 981 "The requant_lanes region must be made before the spare cells."
}
set region_box [lindex [$region getBoundaries] 0]
set region_x0 [$region_box xMin]
set region_y0 [$region_box yMin]
set region_x1 [$region_box xMax]
set region_y1 [$region_box yMax]

# FREE SPANS
proc spare_free_spans { segments y low high extra } {
  set spans {}
  if { ![dict exists $segments $y] } {
    return $spans
  }
  set taken {}
  if { [dict exists $::spare_blocked $y] } {
    set taken [dict get $::spare_blocked $y]
  }
  set taken [lsort -integer -index 0 [concat $taken $extra]]
  foreach segment [dict get $segments $y] {
    set start [expr { max([lindex $segment 0], $low) }]
    set end [expr { min([lindex $segment 1], $high) }]
    foreach interval $taken {
      lassign $interval x0 x1
      if { $x1 <= $start || $x0 >= $end } {
        continue
      }
      if { $x0 > $start } {
        lappend spans [list $start $x0]
      }
      set start [expr { max($start, $x1) }]
    }
    if { $end > $start } {
      lappend spans [list $start $end]
    }
  }
  return $spans
}

# NEAREST FREE SPOT
proc spare_find_spot { segments row_ys row_height site_width grid_origin widths region inside target_x target_y } {
  lassign $widths width_a width_b
  lassign $region region_x0 region_y0 region_x1 region_y1
  set half_width [expr { max($width_a, $width_b) / 2 }]
  set best {}
  set best_cost 1e18
  foreach y $row_ys {
    set dy [expr { abs($y + $row_height - $target_y) }]
    if { $dy >= $best_cost } {
      continue
    }
    set y_top [expr { $y + 2 * $row_height }]
    set low -1e18
    set high 1e18
    set extra {}
    if { $inside } {
      if { $y < $region_y0 || $y_top > $region_y1 } {
        continue
      }
      set low $region_x0
      set high $region_x1
    } elseif { $y < $region_y1 && $y_top > $region_y0 } {
      set extra [list [list $region_x0 $region_x1]]
    }
    set spans_a [spare_free_spans $segments $y $low $high $extra]
    set spans_b [spare_free_spans $segments [expr { $y + $row_height }] $low $high $extra]
    foreach span_a $spans_a {
      foreach span_b $spans_b {
        set first [expr { max([lindex $span_a 0], [lindex $span_b 0]) }]
        set last [expr { min([lindex $span_a 1] - $width_a, [lindex $span_b 1] - $width_b) }]
        set first [expr { $grid_origin + (($first - $grid_origin + $site_width - 1) / $site_width) * $site_width }]
        set last [expr { $grid_origin + (($last - $grid_origin) / $site_width) * $site_width }]
        if { $last < $first } {
          continue
        }
        set x [expr { $target_x - $half_width }]
        set x [expr { $grid_origin + round(double($x - $grid_origin) / $site_width) * $site_width }]
        set x [expr { min(max($x, $first), $last) }]
        set cost [expr { abs($x + $half_width - $target_x) + $dy }]
        if { $cost < $best_cost } {
          set best_cost $cost
          set best [list $x $y]
        }
      }
    }
  }
  return $best
}

# ISLAND
# Flops get no dont_touch, which the tree builder refuses on a sink
# (ODB-0370). SI is left to the stitching.
proc spare_island { block place index x y island_rows segments row_height clocks scan_enable group } {
  set prefix spare_${place}_$index
  set low [odb::dbNet_create $block ${prefix}_low]
  set cells {}
  set counts [dict create]
  foreach row_cells $island_rows row_y [list $y [expr { $y + $row_height }]] {
    set orient [lindex [lindex [dict get $segments $row_y] 0] 2]
    set cell_x $x
    foreach master $row_cells {
      set kind [string tolower [regsub {x\d+.*$} [$master getName] {}]]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[expr { [dict get $counts $kind] - 1 }]]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      set cell_x [expr { $cell_x + [$master getWidth] }]
      lappend cells $inst
    }
    dict lappend ::spare_blocked $row_y [list $x $cell_x]
  }

  set flops {}
  foreach inst $cells {
    set master [$inst getMaster]
    if { [string match TIE* [$master getName]] } {
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
    } elseif { [$master isSequential] } {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect [lindex $clocks [expr { [llength $flops] % [llength $clocks] }]]
      [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
      lappend flops $inst
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
    if { $group ne "NULL" } {
      $group addInst $inst
    }
    odb::dbStringProperty_create $inst scu_spare \
      "$place $index [$inst getLocation] [$inst getOrient] [$master getName]"
  }
  $low setDoNotTouch 1
  return $cells
}

# CLOCKS
proc spare_unescaped { inst } {
  return [string map {\\ {}} [$inst getName]]
}

set gated_clocks [dict create]
set hclk [[$block findBTerm hclk] getNet]
dict set gated_clocks [$hclk getName] hclk
set bank_gates [dict create]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gate [spare_unescaped $inst]
  set net_name [[[$inst findITerm GCLK] getNet] getName]
  set unit_gate ""
  foreach {prefix unit} $::env(SCU_SPARE_BANK_GATES) {
    if { [string first $prefix $gate] == 0 } {
      set unit_gate $unit
    }
  }
  if { $unit_gate eq "" } {
    dict set gated_clocks $net_name $gate
  } else {
    dict set bank_gates $net_name $unit_gate
  }
}

# The registers behind a bank gate vote for their unit gate's clock.
set unit_clocks [dict create]
dict for {net_name gate} $gated_clocks {
  dict set unit_clocks $gate $net_name
}
set bank_clocks [dict create]
dict for {net_name unit_gate} $bank_gates {
  if { ![dict exists $unit_clocks $unit_gate.u_icg] } {
    utl::error FLW 989 "Bank gate clock $net_name names unit gate $unit_gate, which is not a clock gate."
  }
  dict set bank_clocks $net_name [$block findNet [dict get $unit_clocks $unit_gate.u_icg]]
}

set requant_clocks {}
foreach prefix $::env(SCU_SPARE_REQUANT_GATES) {
  set found {}
  dict for {net_name gate} $gated_clocks {
    if { [string first $prefix. $gate] == 0 } {
      lappend found [$block findNet $net_name]
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 982 "Expected one clock gate $prefix, found [llength $found]."
  }
  lappend requant_clocks [lindex $found 0]
}

# Clocked registers
set clocked [list]
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if { ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] || $pin eq "NULL" } {
    continue
  }
  set clock [$pin getNet]
  if { $clock ne "NULL" && [dict exists $bank_clocks [$clock getName]] } {
    set clock [dict get $bank_clocks [$clock getName]]
  }
  if { $clock ne "NULL" && [dict exists $gated_clocks [$clock getName]] } {
    lappend clocked [list {*}[$inst getLocation] $clock [spare_unescaped $inst]]
  }
}

proc spare_majority_clock { registers } {
  set votes [dict create]
  foreach register $registers {
    dict incr votes [lindex $register 2]
  }
  set best ""
  dict for {clock count} $votes {
    if { $best eq "" || $count > [dict get $votes $best] } {
      set best $clock
    }
  }
  return $best
}

proc spare_nearest { clocked x y count } {
  set near {}
  foreach register $clocked {
    lappend near [list [expr { abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) }] $register]
  }
  return [lmap entry [lrange [lsort -integer -index 0 $near] 0 [expr { $count - 1 }]] { lindex $entry 1 }]
}

proc spare_matching { clocked pattern } {
  set matching [lsearch -all -inline -regexp -index 3 $clocked $pattern]
  if { [llength $matching] == 0 } {
    utl::error FLW 983 "No register on a gated clock or hclk matches $pattern."
  }
  return $matching
}

# Read data registers spread far along the die, and the median keeps to
# the bulk.
proc spare_median { registers } {
  set middle [expr { [llength $registers] / 2 }]
  return [list [lindex [lsort -integer -index 0 $registers] $middle 0] [lindex [lsort -integer -index 1 $registers] $middle 1]]
}

# TARGETS
set lanes [dict create]
foreach register $clocked {
  if { [regexp $::env(SCU_SPARE_LANE_REGISTERS) [lindex $register 3] -> lane] } {
    dict set lanes $lane 1
  }
}
if { [dict size $lanes] == 0 } {
  utl::error FLW 984 "No lane output register matches $::env(SCU_SPARE_LANE_REGISTERS)."
}
set lane_targets {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set pattern [regsub {\(\\d\+\)} $::env(SCU_SPARE_LANE_REGISTERS) $lane]
  lappend lane_targets [spare_median [spare_matching $clocked $pattern]]
}

set targets {}
for { set index 0 } { $index < $::env(SCU_SPARE_REQUANT_ISLANDS) } { incr index } {
  lappend targets [list requant $index 1 [lindex $lane_targets [expr { $index % [llength $lane_targets] }]] $requant_clocks]
}
foreach {place pattern} $::env(SCU_SPARE_READ_REGISTERS) {
  set registers [spare_matching $clocked $pattern]
  for { set index 0 } { $index < $::env(SCU_SPARE_READ_ISLANDS) } { incr index } {
    lappend targets [list $place $index 0 [spare_median $registers] [list [spare_majority_clock $registers]]]
  }
}

set free_area 0.0
dict for {y row_segments} $segments {
  foreach segment $row_segments {
    set free_area [expr { $free_area + double([lindex $segment 1] - [lindex $segment 0]) * $row_height }]
  }
}
set free_area [expr { $free_area - double($region_x1 - $region_x0) * ($region_y1 - $region_y0) }]
set grid_count $::env(SCU_SPARE_GRID_ISLANDS)
set core [$block getCoreArea]
set pitch [expr { sqrt($free_area / $grid_count) }]
while { 1 } {
  set points {}
  set line 0
  for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { set y [expr { $y + $pitch }] } {
    set shift [expr { ($line % 2) * $pitch / 2 }]
    for { set x [expr { [$core xMin] + $pitch / 4 + $shift }] } { $x < [$core xMax] } { set x [expr { $x + $pitch }] } {
      set row_y [expr { $row_base + int(($y - $row_base) / $row_height) * $row_height }]
      if { $x >= $region_x0 && $x < $region_x1 && $y >= $region_y0 && $y < $region_y1 } {
        continue
      }
      if { [llength [spare_free_spans $segments $row_y $x [expr { $x + 1 }] {}]] > 0 } {
        lappend points [list [expr { round($x) }] [expr { round($y) }]]
      }
    }
    incr line
  }
  if { [llength $points] >= $grid_count } {
    break
  }
  set pitch [expr { $pitch * 0.97 }]
}

# Drop grid points nearest other islands
set ranked {}
foreach point $points {
  set nearest 1e18
  foreach target $targets {
    lassign [lindex $target 3] x y
    set nearest [expr { min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) }]
  }
  lappend ranked [list $nearest $point]
}
set kept [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr { $grid_count - 1 }]]
set kept [lsort -integer -index 1 [lsort -integer -index 0 [lmap point $kept { lindex $point 1 }]]]
set index 0
foreach point $kept {
  lappend targets [list grid $index 0 $point {}]
  incr index
}

# PLACEMENT
set spare_table [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $spare_table "place\tisland\tinstance\tmaster\tx\ty\tclock"
set placed [dict create]
foreach target $targets {
  lassign $target place index inside centre clocks
  lassign $centre target_x target_y
  set spot [spare_find_spot $segments $row_ys $row_height $site_width $grid_origin $island_widths \
    [list $region_x0 $region_y0 $region_x1 $region_y1] $inside $target_x $target_y]
  if { $spot eq {} } {
    utl::error FLW 985 "No room for spare island $place $index near [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y] um."
  }
  lassign $spot x y
  if { ![dict exists $placed $place.islands] } {
    dict set placed $place.area 0.0
  }
  dict incr placed $place.islands
  if { $clocks eq {} } {
    set clocks [list [spare_majority_clock [spare_nearest $clocked [expr { $x + [lindex $island_widths 0] / 2 }] [expr { $y + $row_height }] 16]]]
  }
  set island_group [expr { $inside ? $group : "NULL" }]
  set cells [spare_island $block $place $index $x $y $island_rows $segments $row_height $clocks $scan_enable $island_group]
  foreach inst $cells {
    set master [$inst getMaster]
    set clock ""
    if { [$master isSequential] } {
      set clock [dict get $gated_clocks [[[$inst findITerm CLK] getNet] getName]]
    }
    lassign [$inst getLocation] cell_x cell_y
    puts $spare_table [format "%s\t%d\t%s\t%s\t%.3f\t%.3f\t%s" $place $index [$inst getName] [$master getName] \
      [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y] $clock]
    dict incr placed $place.cells
    dict set placed $place.area [expr { [dict get $placed $place.area]
      + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  utl::info FLW 986 [format "Spare island %s %d at %.2f %.2f um, %.1f um from its target." $place $index \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr { abs($x + [lindex $island_widths 0] / 2 - $target_x) + abs($y + $row_height - $target_y) }]]]
}
close $spare_table

set total_cells 0
set total_area 0.0
foreach place [lsort -unique [lmap target $targets { lindex $target 0 }]] {
  utl::info FLW 987 [format "Spare cells %-8s %2d islands, %3d cells, %5.1f um2." $place \
    [dict get $placed $place.islands] [dict get $placed $place.cells] [dict get $placed $place.area]]
  incr total_cells [dict get $placed $place.cells]
  set total_area [expr { $total_area + [dict get $placed $place.area] }]
}
utl::info FLW 988 [format "Spare cells in all: %d islands, %d cells, %.1f um2." [llength $targets] $total_cells $total_area]
