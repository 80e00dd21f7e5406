# REGIONS OF THE FLOORPLAN
# The regions are found from the placed macros and the core, so the same
# table serves any outline. A cell counts in the region that holds its
# centre. Placeable area is the area of the rows inside each region.
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

proc um { value } {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set halo $::env(REGION_HALO)

# A bank is the box of the macros in its wrapper, one 256x256 or a 256x64
# under a 256x128.
set columns {}
set banks [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if { [regexp {(^|\W)(u_acc\d)\W} [$inst getName] -> _ bank] } {
    if { [dict exists $banks $bank] } {
      lassign [dict get $banks $bank] left bottom right top
      set corners [list [expr { min($left, [lindex $corners 0]) }] [expr { min($bottom, [lindex $corners 1]) }] \
                        [expr { max($right, [lindex $corners 2]) }] [expr { max($top, [lindex $corners 3]) }]]
    }
    dict set banks $bank $corners
  } else {
    lappend columns $corners
  }
}
if { [dict size $banks] != 2 || [llength $columns] != 8 } {
  puts "REGION REPORT FAIL: expected 2 accumulator banks and 8 column macros, found [dict size $banks] and [llength $columns]"
  exit 1
}
set banks [lsort -real -index 0 [dict values $banks]]

set column_bottom 1e9
set west_edge 0
set east_edge 1e9
foreach macro $columns {
  lassign $macro left bottom right top
  set column_bottom [expr { min($column_bottom, $bottom) }]
  if { $left < ($core_left + $core_right) / 2 } {
    set west_edge [expr { max($west_edge, $right) }]
  } else {
    set east_edge [expr { min($east_edge, $left) }]
  }
}
set bank_bottom [expr { min([lindex $banks 0 1], [lindex $banks 1 1]) }]
set band_top    [expr { $column_bottom - $halo }]
set centre_top  [expr { $bank_bottom - $halo }]

# REGION BOXES
set regions [list \
  band       [list $core_left $core_bottom $core_right $band_top] \
  west       [list $core_left $band_top [expr { $west_edge + $halo }] $core_top] \
  east       [list [expr { $east_edge - $halo }] $band_top $core_right $core_top] \
  centre     [list [expr { $west_edge + $halo }] $band_top [expr { $east_edge - $halo }] $centre_top] \
  gap        [list [expr { [lindex $banks 0 2] + $halo }] $centre_top [expr { [lindex $banks 1 0] - $halo }] $core_top] \
  bank_sides [list [expr { $west_edge + $halo }] $centre_top [expr { $east_edge - $halo }] $core_top]]

proc region_of { regions x y } {
  foreach {name box} $regions {
    lassign $box left bottom right top
    if { $x >= $left && $x < $right && $y >= $bottom && $y < $top } {
      return $name
    }
  }
  return outside
}

# PLACEABLE AREA
foreach {name box} $regions {
  set placeable($name) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [um [$box xMin]]
  set row_right [um [$box xMax]]
  set row_y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
  set row_height [expr { [um [$box yMax]] - [um [$box yMin]] }]
  foreach {name region} $regions {
    lassign $region left bottom right top
    if { $row_y < $bottom || $row_y >= $top } continue
    set overlap [expr { min($row_right, $right) - max($row_left, $left) }]
    if { $overlap > 0 } {
      set placeable($name) [expr { $placeable($name) + $overlap * $row_height }]
    }
  }
}
# The bank sides are the centre's width beside the gap, less the gap.
set placeable(bank_sides) [expr { $placeable(bank_sides) - $placeable(gap) }]

# UNITS BY NAME
# Registers and macros carry their unit in the name. The requantizer's row
# queue and result registers are a group of their own, because the
# floorplan moves them out of the gap.
set units {
  queue    {^u_engine\.u_requant\.(fifo_data|fifo_count|res_data|res_valid|res_last)}
  requant  {^u_engine\.u_requant\.}
  scatter  {^u_engine\.u_(scatter|acc\d)\.}
  slices   {^u_engine\.g_slice}
  gather   {^(u_engine\.u_gather|u_feat\d|u_pair\d)\.}
  wbuf     {^(u_engine\.u_wbuf|u_wgt\d)\.}
  grouping {^u_engine\.u_group\.}
  control  {^(u_ctrl|u_ahb|u_engine\.u_gate|u_register_gate|u_chain|u_loader|u_reset|u_sync)}
}
set unit_names {}
foreach {unit pattern} $units {
  lappend unit_names $unit
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit pattern} $units {
    if { [regexp $pattern $name] } {
      set label([$inst getName]) $unit
      break
    }
  }
}

# LOGIC BY CONNECTION
# Logic cells are named by number, so each takes the unit of most of its
# labelled neighbours, in waves out from the registers. Nets of more than
# 40 pins tell nothing of the unit.
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } continue
  set iterms [$net getITerms]
  if { [llength $iterms] > 40 } continue
  set names {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "CORE" } {
      lappend names [$inst getName]
    }
  }
  foreach name $names {
    foreach other $names {
      if { $other ne $name } {
        lappend neighbours($name) $other
      }
    }
  }
}
set open {}
foreach name [array names neighbours] {
  if { ![info exists label($name)] } {
    lappend open $name
  }
}
while { [llength $open] > 0 } {
  set found {}
  set rest {}
  foreach name $open {
    set votes [dict create]
    foreach other $neighbours($name) {
      if { [info exists label($other)] } {
        dict incr votes $label($other)
      }
    }
    if { [dict size $votes] == 0 } {
      lappend rest $name
      continue
    }
    set best ""
    set most 0
    foreach unit $unit_names {
      if { [dict exists $votes $unit] && [dict get $votes $unit] > $most } {
        set best $unit
        set most [dict get $votes $unit]
      }
    }
    lappend found $name $best
  }
  if { [llength $found] == 0 } break
  foreach {name unit} $found {
    set label($name) $unit
  }
  set open $rest
}

# SYNTHESIZED CELLS
# The floorplan's measure takes the cells of the synthesized netlist at
# their synthesized size, so scan flops count as the flops they replaced
# and buffers added later are left out.
set synthesized [dict create]
if { [info exists ::env(REGION_NETLIST)] } {
  set netlist [open $::env(REGION_NETLIST)]
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s+(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\($} $line -> master_name name] } {
      dict set synthesized [string map {\\ {}} $name] $master_name
    }
  }
  close $netlist
  if { [dict size $synthesized] == 0 } {
    puts "REGION REPORT FAIL: no cell read from $::env(REGION_NETLIST)"
    exit 1
  }
}

# CELL AREA BY REGION AND UNIT
# Taps and the tree's, repair and hold buffers go under rows of their own.
# Filler and decap cells are left out.
foreach {name box} $regions {
  set cells($name) 0.0
  set synthesized_area($name) 0.0
  set count($name) 0
  foreach unit [concat $unit_names taps buffers other] {
    set part($name,$unit) 0.0
  }
}
set cells(outside) 0.0
set count(outside) 0
set unplaced 0
set synthesized_found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" && ![string match CORE_* [$master getType]] } continue
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } continue
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([um [$box xMin]] + [um [$box xMax]]) / 2 }]
  set y [expr { ([um [$box yMin]] + [um [$box yMax]]) / 2 }]
  set region [region_of $regions $x $y]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  set cells($region) [expr { $cells($region) + $area }]
  incr count($region)
  if { $region eq "outside" } continue
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  if { [dict exists $synthesized $plain_name] } {
    set original [[ord::get_db] findMaster [dict get $synthesized $plain_name]]
    set synthesized_area($region) [expr { $synthesized_area($region) + [um [$original getWidth]] * [um [$original getHeight]] }]
    incr synthesized_found
  }
  if { [string match TAPCELL* [$master getName]] } {
    set unit taps
  } elseif { [$inst getSourceType] eq "TIMING" || [regexp {^(clkbuf|hold|rebuffer|split|wire|input|output|place|clkload)\d*} $name] } {
    set unit buffers
  } elseif { [info exists label($name)] } {
    set unit $label($name)
  } else {
    set unit other
  }
  set part($region,$unit) [expr { $part($region,$unit) + $area }]
}
if { $count(outside) > 0 } {
  puts "REGION REPORT FAIL: $count(outside) cells lie in no region"
  exit 1
}
if { [dict size $synthesized] > 0 } {
  puts "synthesized cells not in the layout (buffers that repair removed): [expr { [dict size $synthesized] - $synthesized_found }]"
}

# TABLE
set die [$block getDieArea]
puts [format "outline %.2f x %.2f um, core %.2f to %.2f by %.2f to %.2f um, halo %.1f um" \
  [um [$die dx]] [um [$die dy]] $core_left $core_right $core_bottom $core_top $halo]
puts "unplaced cells: $unplaced"
puts [format "%-10s %-34s %9s %9s %6s %9s %6s  %s" region box_um placeable cells util synth synth% "cells by unit (um2)"]
set total_placeable 0.0
set total_cells 0.0
set total_synthesized 0.0
foreach {name box} $regions {
  set parts {}
  foreach unit [concat $unit_names taps buffers other] {
    if { $part($name,$unit) > 0.05 } {
      lappend parts [format "%s %.0f" $unit $part($name,$unit)]
    }
  }
  set util [expr { $placeable($name) > 0 ? 100.0 * $cells($name) / $placeable($name) : 0.0 }]
  set synthesized_util [expr { $placeable($name) > 0 ? 100.0 * $synthesized_area($name) / $placeable($name) : 0.0 }]
  puts [format "%-10s %-34s %9.1f %9.1f %5.1f%% %9.1f %5.1f%%  %s" $name [format "%.1f %.1f %.1f %.1f" {*}$box] \
    $placeable($name) $cells($name) $util $synthesized_area($name) $synthesized_util [join $parts ", "]]
  set total_placeable [expr { $total_placeable + $placeable($name) }]
  set total_cells [expr { $total_cells + $cells($name) }]
  set total_synthesized [expr { $total_synthesized + $synthesized_area($name) }]
}
puts [format "%-10s %-34s %9.1f %9.1f %5.1f%% %9.1f %5.1f%%" total "" $total_placeable $total_cells \
  [expr { 100.0 * $total_cells / $total_placeable }] $total_synthesized [expr { 100.0 * $total_synthesized / $total_placeable }]]
puts "REGION REPORT WRITTEN"
