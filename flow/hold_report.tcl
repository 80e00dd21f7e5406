# VERDICTS
proc stop { message } {
  puts "HOLD REPORT FAIL: $message"
  exit 1
}

# INPUTS
if { ![info exists ::env(HOLD_DB)] || $::env(HOLD_DB) eq "" } {
  stop "HOLD_DB is not set"
}
if { ![file readable $::env(HOLD_DB)] || ![file isfile $::env(HOLD_DB)] } {
  stop "cannot read the database $::env(HOLD_DB)"
}
# Optional power lists
set power_dir [expr { [info exists ::env(HOLD_POWER_DIR)] ? $::env(HOLD_POWER_DIR) : "" }]
set corners {tt ss}
set windows {workload idle}
set power_lists {}
if { $power_dir ne "" } {
  foreach corner $corners {
    foreach window $windows {
      set path [file join $power_dir ${corner}_${window}_cells.txt]
      if { ![file readable $path] || ![file isfile $path] } {
        stop "cannot read the power list $path"
      }
      lappend power_lists $corner $window $path
    }
  }
}
if { [catch { read_db $::env(HOLD_DB) } message] } {
  stop "reading $::env(HOLD_DB) failed: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  stop "$::env(HOLD_DB) holds no design"
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}
proc unescaped { name } {
  return [regsub -all {\\(.)} $name {\1}]
}

# CELLS
# Spare buffers and inverters are not passed through. Taps and fillers are
# missing from the power lists by cell.
set kinds [dict create]
proc master_kind { master } {
  global kinds
  set name [$master getName]
  if { [dict exists $kinds $name] } {
    return [dict get $kinds $name]
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      set signal 1
    }
  }
  if { !$signal } {
    set kind physical
  } elseif { [$master isBlock] } {
    set kind sram
  } elseif { [regexp {^(BUF|HB|INV|CKINV)} $name] } {
    set kind buffer
  } elseif { [string match ICG* $name] } {
    set kind gate
  } elseif { [$master isSequential] } {
    set kind flop
  } else {
    set kind logic
  }
  dict set kinds $name $kind
  return $kind
}
proc is_hold { inst } {
  return [regexp {^hold\d+$} [$inst getName]]
}
proc passes { inst } {
  return [expr { [master_kind [$inst getMaster]] eq "buffer" && ![string match spare_* [$inst getName]] }]
}
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Final loads of a net
proc endpoints { net } {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net eq "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [passes $load] } {
        lappend pending [output_net $load]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Driver of a net, hold buffers counted
proc driver { net } {
  set holds 0
  for { set depth 0 } { $net ne "NULL" && $depth < 256 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName] $holds]
      }
    }
    set next "NULL"
    set source ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source $iterm
      }
    }
    if { $source eq "" } {
      break
    }
    set inst [$source getInst]
    if { ![passes $inst] } {
      return [list cell $source $holds]
    }
    if { [is_hold $inst] } {
      incr holds
    }
    set net [input_net $inst]
  }
  return [list none "" $holds]
}

# Clock source of a flop or SRAM
set clock_sources [dict create]
proc clock_source { inst } {
  global clock_sources
  set pin "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      set pin $iterm
    }
  }
  if { $pin eq "NULL" } {
    foreach name {CLK clk} {
      set pin [$inst findITerm $name]
      if { $pin ne "NULL" } {
        break
      }
    }
  }
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    return "no clock"
  }
  set net [$pin getNet]
  if { [dict exists $clock_sources [$net getId]] } {
    return [dict get $clock_sources [$net getId]]
  }
  set start [$net getId]
  set result "no clock"
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set result "port [$bterm getName]"
      }
    }
    if { $result ne "no clock" } {
      break
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set source [$iterm getInst]
      if { [string match ICG* [[$source getMaster] getName]] } {
        set result "gate [unescaped [$source getName]]"
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]] } {
        set next [input_net $source]
      }
    }
    if { $result ne "no clock" } {
      break
    }
    set net $next
  }
  dict set clock_sources $start $result
  return $result
}

# NAMES
proc unit_of { name } {
  set name [unescaped $name]
  if { [regexp {^(u_engine\.[^.]+)\.} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit] } {
    return $unit
  }
  if { [regexp {^(_\d+_|remap\d+)$} $name] } {
    return "logic named by number"
  }
  if { [regexp {^(hold|rebuffer|load_slew|scan_enable_split|input|output|clkbuf_|spare_)} $name -> kind] } {
    return "layout cells ($kind*)"
  }
  return "top level"
}
proc group_of { name } {
  set name [unescaped $name]
  regsub {\$_\w+$} $name "" name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}
proc port_group { name } {
  regsub -all {\[\d+\]} [unescaped $name] {[*]} name
  return "port $name"
}

# HOLD BUFFERS
set holds {}
set logical [dict create]
foreach inst [$block getInsts] {
  set kind [master_kind [$inst getMaster]]
  if { $kind ne "physical" } {
    dict set logical [unescaped [$inst getName]] 1
  }
  if { [is_hold $inst] } {
    lappend holds $inst
  }
}
if { [llength $holds] == 0 } {
  stop "no instance named hold<n> in $::env(HOLD_DB)"
}

# CLASSES
# The order of the classes matters, as a buffer takes the first that holds.
set classes {"scan shift" "SRAM inputs" "ports" "functional"}
set class_of [dict create]
set unclassified {}
set overlaps [dict create]
set by_class [dict create]
foreach class $classes {
  dict set by_class $class {}
}
set served [dict create]
foreach hold $holds {
  set name [$hold getName]
  set ends [endpoints [output_net $hold]]
  lassign [driver [input_net $hold]] source_kind source -
  set matched {}
  set scan 0
  set sram 0
  set port 0
  set logic 0
  if { $source_kind eq "port" } {
    if { [regexp {^scan_(in|en)} $source] } {
      set scan 1
    } else {
      set port 1
    }
  }
  foreach end $ends {
    lassign $end end_kind object
    if { $end_kind eq "port" } {
      if { [string match scan_out* $object] } {
        set scan 1
      } else {
        set port 1
      }
      continue
    }
    set load [$object getInst]
    set pin [[$object getMTerm] getName]
    set kind [master_kind [$load getMaster]]
    if { $kind eq "sram" } {
      set sram 1
    } elseif { $kind in {flop gate} && $pin in {SI SE} } {
      set scan 1
    } else {
      set logic 1
    }
  }
  foreach flag {scan sram port logic} class $classes {
    if { [set $flag] } {
      lappend matched $class
    }
  }
  if { [llength $matched] == 0 || $source_kind eq "none" } {
    lappend unclassified $name
    continue
  }
  set class [lindex $matched 0]
  if { [llength $matched] > 1 } {
    dict incr overlaps [join $matched " + "]
  }
  dict set class_of [unescaped $name] $class
  dict lappend by_class $class [list $hold $ends $source_kind $source]
  foreach end $ends {
    lassign $end end_kind object
    set key [expr { $end_kind eq "port" ? "port $object" : [$object getId] }]
    dict set served $class $key $end
  }
}

# LAUNCH POINTS
# Logic drivers are traced back to the first level of flops, SRAMs and
# ports, because those launch the shortest paths and set hold.
set launches_of [dict create]
proc joined { votes } {
  set keys [lsort [dict keys $votes]]
  if { [llength $keys] == 0 } {
    return "none found"
  }
  if { [llength $keys] > 3 } {
    return "[join [lrange $keys 0 2] { + }] + [expr { [llength $keys] - 3 }] more"
  }
  return [join $keys " + "]
}
proc launch_of { inst } {
  global launches_of
  set id [$inst getId]
  if { [dict exists $launches_of $id] } {
    return [dict get $launches_of $id]
  }
  if { [master_kind [$inst getMaster]] in {flop sram gate} } {
    set result [list [unit_of [$inst getName]] [clock_source $inst]]
    dict set launches_of $id $result
    return $result
  }
  set units [dict create]
  set clocks [dict create]
  set level [list $inst]
  set seen [dict create $id 1]
  set visited 0
  while { [llength $level] > 0 && [dict size $units] == 0 && $visited < 4000 } {
    set next_level {}
    foreach cell $level {
      incr visited
      foreach iterm [$cell getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          if { [$bterm getIoType] eq "INPUT" } {
            dict incr units [port_group [$bterm getName]]
            dict incr clocks [port_group [$bterm getName]]
          }
        }
        foreach source [$net getITerms] {
          if { ![$source isOutputSignal] } {
            continue
          }
          set previous [$source getInst]
          if { [master_kind [$previous getMaster]] in {flop sram gate} } {
            dict incr units [unit_of [$previous getName]]
            dict incr clocks [clock_source $previous]
          } elseif { ![dict exists $seen [$previous getId]] } {
            dict set seen [$previous getId] 1
            lappend next_level $previous
          }
        }
      }
    }
    set level $next_level
  }
  set result [list [joined $units] [joined $clocks]]
  dict set launches_of $id $result
  return $result
}

# TABLES
proc counted { dictionary key } {
  return [expr { [dict exists $dictionary $key] ? [dict get $dictionary $key] : 0 }]
}
proc table { title rows { limit 0 } } {
  set rows [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $rows]]
  puts [format "  %-58s %7s" $title buffers]
  set shown 0
  set rest 0
  set rest_keys 0
  foreach {key count} $rows {
    if { $limit > 0 && $shown >= $limit } {
      incr rest $count
      incr rest_keys
      continue
    }
    puts [format "  %-58s %7d" $key $count]
    incr shown
  }
  if { $rest_keys > 0 } {
    puts [format "  %-58s %7d" "$rest_keys more" $rest]
  }
  puts ""
}

puts "hold buffers of $::env(HOLD_DB)"
puts ""
puts "Each hold buffer is followed forward through further hold buffers and the"
puts "other buffers and inverters to the pins it finally feeds, and back to the"
puts "cell or port that drives it. The first rule that holds gives its class:"
puts "  1 scan shift   feeds an SI or SE pin or a scan_out port, or is driven"
puts "                 from scan_in or scan_en"
puts "  2 SRAM inputs  feeds an input pin of an SRAM macro"
puts "  3 ports        driven from an input port or feeds an output port"
puts "  4 functional   feeds a flop's D or another pin of logic"
puts "Scan paths come first because their ends are set by the chain order"
puts "whatever else they feed, and ports last but one because a port's budget,"
puts "not the logic behind it, sets its hold."
puts ""

set total [llength $holds]
set classified [dict size $class_of]
puts [format "%-14s %7s %7s %9s %9s %9s" class buffers share endpoints per_end max_per]
foreach class $classes {
  set buffers [llength [dict get $by_class $class]]
  set ends [expr { [dict exists $served $class] ? [dict size [dict get $served $class]] : 0 }]
  # Buffers between endpoint and driver
  set most 0
  set sum 0
  if { $ends > 0 } {
    dict for {key end} [dict get $served $class] {
      lassign $end end_kind object
      if { $end_kind eq "port" } {
        lassign [driver [[$block findBTerm $object] getNet]] - - count
      } else {
        lassign [driver [$object getNet]] - - count
      }
      incr sum $count
      set most [expr { max($most, $count) }]
    }
  }
  puts [format "%-14s %7d %6.1f%% %9d %9s %9d" $class $buffers [expr { 100.0 * $buffers / $total }] $ends \
    [expr { $ends > 0 ? [format %.2f [expr { double($sum) / $ends }]] : "-" }] $most]
}
puts [format "%-14s %7d %6.1f%%" all $classified [expr { 100.0 * $classified / $total }]]
puts ""
puts "endpoints: the pins and ports that the class's buffers finally feed;"
puts "per_end, max_per: hold buffers between such an endpoint and its driver."
puts ""
if { [dict size $overlaps] > 0 } {
  puts "Buffers that more than one rule takes, given to the first:"
  table "rules that hold" $overlaps
} else {
  puts "No buffer is taken by more than one rule."
  puts ""
}

# Optional table by buffer
set table_channel ""
if { [info exists ::env(HOLD_TABLE)] && $::env(HOLD_TABLE) ne "" } {
  if { [catch { set table_channel [open $::env(HOLD_TABLE) w] } message] } {
    stop "cannot write $::env(HOLD_TABLE): $message"
  }
  puts $table_channel [join {buffer master class driver launch_clock endpoint_clock endpoints first_endpoints} \t]
}
foreach class $classes {
  set members [dict get $by_class $class]
  if { [llength $members] == 0 } {
    continue
  }
  set title "$class: [llength $members] buffers"
  puts $title
  puts [string repeat - [string length $title]]
  set drivers [dict create]
  set launches [dict create]
  set end_units [dict create]
  set groups [dict create]
  set masters [dict create]
  set capture_clocks [dict create]
  foreach member $members {
    lassign $member hold ends source_kind source
    set master [$hold getMaster]
    dict incr masters [format "%s, %.4f um2" [$master getName] [expr { [um [$master getWidth]] * [um [$master getHeight]] }]]
    if { $source_kind eq "port" } {
      dict incr drivers [port_group $source]
      dict incr launches [port_group $source]
      set launch_clock [port_group $source]
    } else {
      set source_inst [$source getInst]
      set kind [master_kind [$source_inst getMaster]]
      dict incr drivers "[unit_of [$source_inst getName]] ($kind)"
      lassign [launch_of $source_inst] launch_unit launch_clock
      dict incr launches $launch_unit
    }
    set units {}
    set names {}
    set clocks {}
    foreach end $ends {
      lassign $end end_kind object
      if { $end_kind eq "port" } {
        lappend units [port_group $object]
        lappend names [port_group $object]
        continue
      }
      set load [$object getInst]
      set pin [[$object getMTerm] getName]
      regsub -all {\[\d+\]} $pin {[*]} pin
      lappend units [unit_of [$load getName]]
      lappend names "[group_of [$load getName]]/$pin"
      if { [master_kind [$load getMaster]] in {flop sram gate} } {
        lappend clocks [clock_source $load]
      }
    }
    set units [lsort -unique $units]
    set names [lsort -unique $names]
    set clocks [lsort -unique $clocks]
    dict incr end_units [expr { [llength $units] == 1 ? [lindex $units 0] : "several units" }]
    dict incr groups [expr { [llength $names] == 1 ? [lindex $names 0] : "several groups" }]
    set capture_clock [expr { [llength $clocks] == 1 ? [lindex $clocks 0] :
                              ([llength $clocks] == 0 ? "no clocked endpoint" : "several clocks") }]
    regsub -all {(^| )gate } $launch_clock {\1} launch_clock
    regsub -all {\.u_icg( |$)} $launch_clock {\1} launch_clock
    regsub -all {^gate |\.u_icg$} $capture_clock "" capture_clock
    dict incr capture_clocks [expr { $launch_clock eq $capture_clock ? "same clock: $launch_clock" : "$launch_clock -> $capture_clock" }]
    if { $table_channel ne "" } {
      set shown_ends {}
      foreach end [lrange $ends 0 3] {
        lassign $end end_kind object
        lappend shown_ends [expr { $end_kind eq "port" ? $object :
                                   "[unescaped [[$object getInst] getName]]/[[$object getMTerm] getName]" }]
      }
      set shown_source [expr { $source_kind eq "port" ? $source :
                               "[unescaped [[$source getInst] getName]]/[[$source getMTerm] getName]" }]
      puts $table_channel [join [list [$hold getName] [[$hold getMaster] getName] $class $shown_source \
        $launch_clock $capture_clock [llength $ends] [join $shown_ends " "]] \t]
    }
  }
  table "driver unit (driving cell)" $drivers
  table "launch unit (nearest flops behind the driver)" $launches
  table "endpoint unit" $end_units
  table "endpoint register group, pin (top 10)" $groups 10
  table "clock of the launch -> clock of the endpoint (top 10)" $capture_clocks 10
  table "buffer master, area of one" $masters
}

if { $table_channel ne "" } {
  close $table_channel
}

# SCAN LINKS
set links [dict create]
foreach inst [$block getInsts] {
  if { [master_kind [$inst getMaster]] ne "flop" } {
    continue
  }
  set si [$inst findITerm SI]
  if { $si eq "NULL" || [$si getNet] eq "NULL" } {
    continue
  }
  lassign [driver [$si getNet]] source_kind source count
  if { $source_kind eq "port" } {
    set relation "from a scan_in port"
    set bin "-"
  } elseif { $source_kind eq "cell" && [master_kind [[$source getInst] getMaster]] eq "flop" } {
    set previous [$source getInst]
    set relation [expr { [clock_source $previous] eq [clock_source $inst] ? "same clock gate" : "other clock gate" }]
    lassign [$previous getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [um [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]
    set bin [expr { $distance < 5 ? "under 5 um" : ($distance < 20 ? "5 to 20 um" : ($distance < 50 ? "20 to 50 um" : "50 um or more")) }]
  } else {
    set relation "from other logic"
    set bin "-"
  }
  set keys [list "$relation\t$bin" "all\tall"]
  if { $bin ne "-" } {
    lappend keys "$relation\tall"
  }
  foreach key $keys {
    dict incr links $key.links
    dict incr links $key.buffers $count
    if { $count > 0 } {
      dict incr links $key.buffered
    }
  }
}
if { [dict size $links] > 0 } {
  puts "Scan links"
  puts "----------"
  puts "Every SI pin of a scan flop, by the clock gates of the flop and the flop that"
  puts "drives it, and their distance (Manhattan, between the cells' origins)."
  puts [format "  %-20s %-14s %7s %9s %8s %7s" relation distance links buffered share buffers]
  foreach relation {"same clock gate" "other clock gate" "from a scan_in port" "from other logic"} {
    foreach bin {"under 5 um" "5 to 20 um" "20 to 50 um" "50 um or more" "-" "all"} {
      set key "$relation\t$bin"
      if { ![dict exists $links $key.links] } {
        continue
      }
      set count [dict get $links $key.links]
      set buffered [counted $links $key.buffered]
      puts [format "  %-20s %-14s %7d %9d %7.1f%% %7d" $relation $bin $count $buffered \
        [expr { 100.0 * $buffered / $count }] [counted $links $key.buffers]]
    }
  }
  set count [dict get $links "all\tall.links"]
  set buffered [counted $links "all\tall.buffered"]
  puts [format "  %-20s %-14s %7d %9d %7.1f%% %7d" all "" $count $buffered \
    [expr { 100.0 * $buffered / $count }] [counted $links "all\tall.buffers"]]
  puts ""
}

# POWER
# The lists are read as strictly as the power report reads them.
set header [list \
  "     Internal    Switching      Leakage        Total" \
  "        Power        Power        Power        Power (Watts)" \
  [string repeat - 52]]
set number {(-?\d\.\d+e[-+]\d+)}
set cell_line "^ $number $number $number $number (\\S+)\$"
set power [dict create]
foreach {corner window path} $power_lists {
  if { [catch { set channel [open $path] } message] } {
    stop "cannot read the power list $path: $message"
  }
  set lines [split [read $channel] \n]
  close $channel
  if { [lindex $lines end] eq "" } {
    set lines [lrange $lines 0 end-1]
  }
  if { [lrange $lines 0 2] ne $header } {
    stop "$path does not begin with the header of a report by instance"
  }
  set listed [dict create]
  set line_number 3
  foreach line [lrange $lines 3 end] {
    incr line_number
    if { ![regexp $cell_line $line -> internal switching leakage cell_total name] } {
      stop "$path, line $line_number: unread line '$line'"
    }
    set name [unescaped $name]
    if { [dict exists $listed $name] } {
      stop "$path, line $line_number: $name is listed twice"
    }
    set parts [expr { $internal + $switching + $leakage }]
    set scale [expr { abs($internal) + abs($switching) + abs($leakage) + abs($cell_total) }]
    if { abs($parts - $cell_total) > 1e-6 * $scale + 1e-18 } {
      stop "$path, line $line_number: internal, switching and leakage of $name do not add up to its total"
    }
    dict set listed $name 1
    if { [dict exists $class_of $name] } {
      set class [dict get $class_of $name]
      foreach key [list $class all] {
        set old [expr { [dict exists $power $corner $window $key] ? [dict get $power $corner $window $key] : {0.0 0.0 0.0 0.0} }]
        dict set power $corner $window $key [lmap a $old b [list $internal $switching $leakage $cell_total] { expr { $a + $b } }]
      }
    }
  }
  set missing {}
  foreach name [dict keys $logical] {
    if { ![dict exists $listed $name] } {
      lappend missing $name
    }
  }
  if { [llength $missing] > 0 } {
    stop "$path lacks [llength $missing] cells of the database, e.g. [lrange [lsort $missing] 0 2]"
  }
  set extra {}
  foreach name [dict keys $listed] {
    if { ![dict exists $logical $name] } {
      lappend extra $name
    }
  }
  if { [llength $extra] > 0 } {
    stop "$path lists [llength $extra] cells that the database lacks, e.g. [lrange [lsort $extra] 0 2]"
  }
}
if { [llength $power_lists] > 0 } {
  puts "Power of the hold buffers by class (mW)"
  puts "---------------------------------------"
  puts "From the lists by cell in $power_dir."
  puts [format "%-14s %7s %10s %10s %10s %10s" class buffers "TT work" "TT idle" "SS work" "SS idle"]
  foreach class [concat $classes all] {
    set line [format "%-14s %7d" $class [expr { $class eq "all" ? $classified : [llength [dict get $by_class $class]] }]]
    foreach corner $corners {
      foreach window $windows {
        set value [expr { [dict exists $power $corner $window $class] ? [lindex [dict get $power $corner $window $class] 3] : 0.0 }]
        append line [format " %10.4f" [expr { 1e3 * $value }]]
      }
    }
    puts $line
  }
  puts ""
  puts "Internal, switching and leakage, TT workload window (mW):"
  foreach class [concat $classes all] {
    set values [expr { [dict exists $power tt workload $class] ? [dict get $power tt workload $class] : {0 0 0 0} }]
    puts [format "  %-14s %9.4f %9.4f %9.4f %9.4f" $class {*}[lmap value $values { expr { 1e3 * $value } }]]
  }
  puts ""
}

# VERDICT
if { [llength $unclassified] > 0 } {
  stop "[llength $unclassified] of $total hold buffers in no class, e.g. [lrange $unclassified 0 4]"
}
if { $classified != $total } {
  stop "$classified of $total hold buffers classified"
}
set counts {}
foreach class $classes {
  lappend counts "$class [llength [dict get $by_class $class]]"
}
puts "HOLD REPORT PASS: $total hold buffers, each in one class: [join $counts {, }][expr { [llength $power_lists] > 0 ? ", with power" : "" }]"
exit 0
