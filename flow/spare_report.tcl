# VERDICTS
set failures 0
proc verdict { ok name detail } {
  global failures
  puts "[expr { $ok ? "PASS" : "FAIL" }] $name: $detail"
  if { !$ok } {
    incr failures
  }
}
proc finish { } {
  global failures
  puts "spare report: $failures failed"
  exit [expr { $failures > 0 }]
}

# INPUTS
foreach name {SPARE_DB SPARE_CONFIG SPARE_REQUANT_FLOPS SPARE_CLAMP_GATES SPARE_UNGATED_CLOCKS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    verdict 0 inputs "$name is not set"
    finish
  }
}
foreach path [list $::env(SPARE_DB) {*}$::env(SPARE_CONFIG)] {
  if { ![file readable $path] } {
    verdict 0 inputs "cannot read $path"
    finish
  }
}
if { [catch { read_db $::env(SPARE_DB) } message] } {
  verdict 0 inputs "reading $::env(SPARE_DB) failed: $message"
  finish
}

# Flow settings
set settings [dict create]
set text ""
foreach path $::env(SPARE_CONFIG) {
  set config [open $path]
  append text [regsub -all {\\\n} [read $config] " "] "\n"
  close $config
}
foreach line [split $text \n] {
  if { [regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key [regsub -all {\s+} $value " "]
  }
}
foreach key {SCU_SPARE_MIX SCU_SPARE_TIE SCU_SPARE_REQUANT_GATES SCU_SPARE_LANE_REGISTERS SCU_SPARE_READ_REGISTERS SCU_SPARE_BANK_GATES} {
  if { ![dict exists $settings $key] } {
    verdict 0 inputs "$::env(SPARE_CONFIG) does not set $key"
    finish
  }
}
set requant_gates [dict get $settings SCU_SPARE_REQUANT_GATES]
if { [llength $requant_gates] != [llength $::env(SPARE_REQUANT_FLOPS)] } {
  verdict 0 inputs "SPARE_REQUANT_FLOPS gives [llength $::env(SPARE_REQUANT_FLOPS)] counts for [llength $requant_gates] gates"
  finish
}

set block [ord::get_db_block]
proc um { value } {
  return [ord::dbu_to_microns $value]
}
proc unescaped { name } {
  return [string map {\\ {}} $name]
}
proc cell_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

# TRACING
proc clock_source { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set driver_master [[$driver getMaster] getName]
      if { [string match ICG* $driver_master] } {
        return [list gate [unescaped [$driver getName]]]
      }
      if { [regexp {^(BUF|INV|CKINV|HB)} $driver_master] } {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return {none ""}
}

# Driver through buffers
proc source_cell { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]] && ![string match spare_* [$driver getName]] } {
        set next [[$driver findITerm A] getNet]
      } else {
        return [list cell $driver]
      }
    }
    set net $next
  }
  return {none ""}
}

# Scan loads through buffers
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  for { set depth 0 } { [llength $pending] > 0 && $depth < 4096 } { incr depth } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $load
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} [[$load getMaster] getName]] && ![string match spare_* [$load getName]] } {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

# SPARE CELLS
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    lappend spares $inst
  }
}
if { [llength $spares] == 0 } {
  verdict 0 spares_present "no instance named spare_*"
  finish
}

set region [$block findRegion requant_lanes]
if { $region eq "NULL" } {
  verdict 0 region "no requant_lanes region in the database"
  finish
}
set region_box [lindex [$region getBoundaries] 0]
proc in_region { inst box } {
  set cell [$inst getBBox]
  return [expr { [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
                 && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] }]
}

# SCAN CHAINS
set on_chain [dict create]
set chain_lengths {}
for { set index 0 } { [$block findBTerm "scan_in\[$index\]"] ne "NULL" } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while { $net ne "NULL" } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 || [string match scan_out* [lindex $loads 0]] } {
      break
    }
    set load [lindex $loads 0]
    if { [dict exists $on_chain [$load getName]] } {
      break
    }
    dict set on_chain [$load getName] $index
    incr length
    set net [[$load findITerm QN] getNet]
  }
  lappend chain_lengths $length
}

# CELLS BY TYPE, PLACE AND ISLAND
set scan_enable [[$block findBTerm scan_en] getNet]
set by_type [dict create]
set places [dict create]
set islands [dict create]
set flop_clocks [dict create]
set region_counts [dict create]
set problems [dict create untied {} off_chain {} ungated {} bank {} enable {} moved {} unfixed {} touch {}]
foreach inst $spares {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [cell_area $master]
  if { ![regexp {^spare_([a-z]+)_(\d+)_} $name -> place island] } {
    set place other
    set island 0
  }
  set inside [in_region $inst $region_box]
  dict incr by_type $master_name
  foreach key [list $place all] {
    dict incr places $key.cells
    dict set places $key.area [expr { ([dict exists $places $key.area] ? [dict get $places $key.area] : 0.0) + $area }]
  }
  dict lappend islands $place.$island $inst
  set flop [$master isSequential]
  set tie [string match TIE* $master_name]

  # Recorded placement
  set record [odb::dbStringProperty_find $inst scu_spare]
  if { $record eq "NULL" } {
    dict lappend problems moved "$name (no record)"
  } else {
    lassign [$record getValue] - - x y orient recorded_master
    if { [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient || $master_name ne $recorded_master } {
      dict lappend problems moved "$name ($recorded_master at [um $x] [um $y] now $master_name at [lmap v [$inst getLocation] { um $v }])"
    }
  }
  if { ![$inst isFixed] } {
    dict lappend problems unfixed $name
  }
  # Flops stay free for the tree builder, and the timing ECO stage marks
  # the cells on a clock dont_touch later. Only logic is checked here.
  if { !$flop && ![$inst isDoNotTouch] } {
    dict lappend problems touch "$name (dont_touch 0)"
  }

  # Tied inputs
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || ($flop && [[$iterm getMTerm] getName] ne "D") } {
      continue
    }
    set net [$iterm getNet]
    lassign [source_cell $net] kind driver
    if { $kind ne "cell" || ![string match TIE* [[$driver getMaster] getName]] } {
      dict lappend problems untied "$name/[[$iterm getMTerm] getName]"
    } elseif { ![$net isDoNotTouch] } {
      dict lappend problems touch "[$net getName] (tie net without dont_touch)"
    }
  }

  if { $flop } {
    lassign [clock_source [[$inst findITerm CLK] getNet]] kind source
    set clock [expr { $kind eq "gate" ? $source : "$kind $source" }]
    if { !($kind eq "gate" || ($kind eq "port" && $source in $::env(SPARE_UNGATED_CLOCKS))) } {
      dict lappend problems ungated "$name ($clock)"
    }
    foreach {prefix unit} [dict get $settings SCU_SPARE_BANK_GATES] {
      if { $kind eq "gate" && [string first $prefix $source] == 0 } {
        dict lappend problems bank "$name ($clock)"
      }
    }
    dict incr flop_clocks "$clock\t$place"
    if { $inside } {
      dict incr region_counts flops.$clock
    }
    if { ![dict exists $on_chain $name] } {
      dict lappend problems off_chain $name
    }
    lassign [source_cell [[$inst findITerm SE] getNet]] kind driver
    if { $kind ne "port" || $driver ne "scan_en" } {
      dict lappend problems enable $name
    }
    foreach key [list $place all] {
      dict incr places $key.flops
    }
  } elseif { [regexp {^(AND2|OR2|NAND2|NOR2)x} $master_name] } {
    foreach key [list $place all] {
      dict incr places $key.clamp
    }
    if { $inside } {
      dict incr region_counts clamp
    }
  }
}

# TABLES
puts "spare cells of $::env(SPARE_DB)"
puts ""
puts [format "%-22s %6s %9s" master cells area_um2]
dict for {master_name count} [lsort -stride 2 -index 0 $by_type] {
  set master [[ord::get_db] findMaster $master_name]
  puts [format "%-22s %6d %9.3f" $master_name $count [expr { $count * [cell_area $master] }]]
}

proc place_line { places key islands } {
  set value {}
  foreach field {cells flops clamp area} {
    lappend value [expr { [dict exists $places $key.$field] ? [dict get $places $key.$field] : 0 }]
  }
  lassign $value cells flops clamp area
  return [format "%-10s %7s %6d %6d %12d %9.2f" $key $islands $cells $flops $clamp $area]
}
puts ""
puts [format "%-10s %7s %6s %6s %12s %9s" place islands cells flops clamp_gates area_um2]
set island_counts [dict create]
foreach key [dict keys $islands] {
  dict incr island_counts [lindex [split $key .] 0]
}
foreach place [lsort [dict keys $island_counts]] {
  puts [place_line $places $place [dict get $island_counts $place]]
}
puts [place_line $places all [dict size $islands]]

# Islands and the registers they serve
set served [dict create]
dict for {place pattern} [dict get $settings SCU_SPARE_READ_REGISTERS] {
  dict set served $place $pattern
}
dict set served requant [regsub {\(\\d\+\)} [dict get $settings SCU_SPARE_LANE_REGISTERS] {\d+}]
set served_registers [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]] } {
    continue
  }
  dict for {place pattern} $served {
    if { [regexp $pattern [unescaped [$inst getName]]] } {
      dict lappend served_registers $place [$inst getLocation]
    }
  }
}
puts ""
puts [format "%-12s %8s %8s %6s %9s %7s %s" island x_um y_um cells area_um2 region "registers served"]
foreach key [lsort -dictionary [dict keys $islands]] {
  set cells [dict get $islands $key]
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  set area 0.0
  set inside 1
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    set area [expr { $area + [cell_area [$inst getMaster]] }]
    set inside [expr { $inside && [in_region $inst $region_box] }]
  }
  set place [lindex [split $key .] 0]
  set distance ""
  if { [dict exists $served_registers $place] } {
    set registers [dict get $served_registers $place]
    set middle [expr { [llength $registers] / 2 }]
    set median_x [lindex [lsort -integer -index 0 $registers] $middle 0]
    set median_y [lindex [lsort -integer -index 1 $registers] $middle 1]
    set centre_x [expr { ($x0 + $x1) / 2 }]
    set centre_y [expr { ($y0 + $y1) / 2 }]
    set nearest 1e18
    foreach register $registers {
      set nearest [expr { min($nearest, abs([lindex $register 0] - $centre_x) + abs([lindex $register 1] - $centre_y)) }]
    }
    set distance [format "%5.1f um from the median of %d, %5.1f from the nearest" \
      [um [expr { round(abs($centre_x - $median_x) + abs($centre_y - $median_y)) }]] [llength $registers] [um [expr { round($nearest) }]]]
  }
  puts [format "%-12s %8.2f %8.2f %6d %9.2f %7s %s" $key [um $x0] [um $y0] [llength $cells] $area \
    [expr { $inside ? "in" : "out" }] $distance]
}

puts ""
puts [format "%-32s %-8s %5s" "clock gate of the flop" place flops]
foreach key [lsort [dict keys $flop_clocks]] {
  lassign [split $key \t] clock place
  puts [format "%-32s %-8s %5d" $clock $place [dict get $flop_clocks $key]]
}
puts ""
puts "scan chains: [llength $chain_lengths], lengths $chain_lengths"
puts ""

# RULES
verdict 1 spares_present "[llength $spares] instances named spare_*"
foreach gate $requant_gates least $::env(SPARE_REQUANT_FLOPS) {
  set count 0
  dict for {key value} $region_counts {
    if { [string match "flops.$gate.*" $key] } {
      incr count $value
    }
  }
  verdict [expr { $count >= $least }] region_flops_[lindex [split $gate .] end] \
    "$count spare flops clocked from $gate.* in requant_lanes, $least at least"
}
set clamp [expr { [dict exists $region_counts clamp] ? [dict get $region_counts clamp] : 0 }]
verdict [expr { $clamp >= $::env(SPARE_CLAMP_GATES) }] region_clamp_gates \
  "$clamp two-input AND, OR, NAND and NOR gates in requant_lanes, $::env(SPARE_CLAMP_GATES) at least"
dict for {problem names} $problems {
  set detail [dict get {
    untied "inputs not held by a tie cell"
    off_chain "spare flops on no scan chain"
    ungated "spare flops whose clock comes from no clock gate"
    bank "spare flops on a register bank's gate, not their unit's"
    enable "spare flops whose SE is not driven from scan_en"
    moved "spares moved or resized since they were placed"
    unfixed "spares not fixed"
    touch "logic, ties and tie nets without dont_touch"
  } $problem]
  set names [lsort -unique $names]
  verdict [expr { [llength $names] == 0 }] $problem "[llength $names] $detail: [lrange $names 0 4]"
}
finish
