# VERDICTS
# A missing SRAM, an SRAM without registers on its inputs, a missing memory
# gate or an input that cannot be read fails the run.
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
  puts "sram clock report: $failures failed"
  exit [expr { $failures > 0 }]
}

# INPUTS
foreach name {LAYOUT_DB LAYOUT_SDC LAYOUT_LIBS LAYOUT_RC SRAM_CLOCK_MACROS SRAM_CLOCK_GATE SRAM_CLOCK_REPORT_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    verdict 0 inputs "$name is not set"
    finish
  }
}
foreach path [concat $::env(LAYOUT_DB) $::env(LAYOUT_SDC) $::env(LAYOUT_LIBS) $::env(LAYOUT_RC)] {
  if { ![file readable $path] } {
    verdict 0 inputs "cannot read $path"
    finish
  }
}
if { [catch {
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(LAYOUT_DB)
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  source $::env(LAYOUT_RC)
} message] } {
  verdict 0 inputs "reading the design failed: $message"
  finish
}
if { [llength [all_clocks]] == 0 } {
  verdict 0 inputs "$::env(LAYOUT_SDC) defines no clock"
  finish
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# As in the clock report: extracted where the design is routed, else
# estimated with the clock on M5 as the tree was built.
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  if { ![info exists ::env(LAYOUT_RULES)] || ![file readable $::env(LAYOUT_RULES)] } {
    verdict 0 inputs "the design is routed and LAYOUT_RULES names no extraction rules"
    finish
  }
  # The extraction reaches timing only through a SPEF that is read back.
  extract_parasitics -ext_model_file $::env(LAYOUT_RULES)
  set spef [file rootname $::env(SRAM_CLOCK_REPORT_FILE)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}
puts "parasitics: $parasitics"

# CELL CLASSES
# Registers are the sequential cells that timing knows as such, SRAMs
# left out. Clock gates are sequential too but are not registers.
set register_masters {}
foreach cell [all_registers -cells] {
  dict set register_masters [get_property [get_property $cell liberty_cell] name] 1
}
proc cell_class { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return sram
  }
  if { [string match ICG* [$master getName]] } {
    return gate
  }
  if { [dict exists $::register_masters [$master getName]] } {
    return register
  }
  return logic
}

# CLOCK SOURCE OF A SINK
# The sink's clock net is followed up through buffers and inverters to the
# first clock gate, or to the clock port for a sink on the root tree. The
# result is the source and the number of buffers between.
set net_sources {}
proc clock_source { net } {
  set start [$net getName]
  if { [dict exists $::net_sources $start] } {
    return [dict get $::net_sources $start]
  }
  set levels 0
  set source "undriven"
  while { $net ne "NULL" && $levels < 64 } {
    if { [llength [$net getBTerms]] > 0 } {
      set source "root [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set source [$driver getName]
      break
    }
    set input [lindex [signal_inputs $driver] 0]
    if { $input eq "" } {
      set source "tied at [$driver getName]"
      break
    }
    incr levels
    set net [$input getNet]
  }
  set result [list $source $levels]
  dict set ::net_sources $start $result
  return $result
}

# CLOCK PIN AND ARRIVAL
# The arrival is the midpoint of the early and late arrivals at SS, as in
# the clock report, so that the derates do not count as skew.
set clock_pin_names {}
proc clock_iterm { inst } {
  set master [[$inst getMaster] getName]
  if { ![dict exists $::clock_pin_names $master] } {
    set name ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
      set name [get_property $pin lib_pin_name]
    }
    dict set ::clock_pin_names $master $name
  }
  set name [dict get $::clock_pin_names $master]
  if { $name eq "" } {
    return ""
  }
  return [$inst findITerm $name]
}
proc arrival { iterm } {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { [llength $pin] == 0 } {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" || abs($late) > 1e6 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# FAN-IN AND FAN-OUT
# From the SRAM's input pins back through logic to the registers' outputs,
# and from its output pins forward to the registers' data pins. The walk
# stops at registers, clock gates, ports and SRAMs.
proc signal_inputs { inst } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend iterms $iterm
    }
  }
  return $iterms
}
proc walk_back { sram } {
  set clock [clock_iterm $sram]
  set seen {}
  set registers {}
  set stops {ports 0 srams 0 gates 0}
  set nets {}
  foreach iterm [signal_inputs $sram] {
    if { $iterm ne $clock } {
      lappend nets [$iterm getNet]
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    if { [llength [$net getBTerms]] > 0 } {
      dict incr stops ports
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      switch [cell_class $driver] {
        register { dict set registers [$driver getName] $driver }
        sram { dict incr stops srams }
        gate { dict incr stops gates }
        logic {
          foreach input [signal_inputs $driver] {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return [list [dict values $registers] $stops]
}
proc walk_forward { sram } {
  set seen {}
  set registers {}
  set stops {ports 0 srams 0 gates 0}
  set nets {}
  foreach iterm [$sram getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    if { [llength [$net getBTerms]] > 0 } {
      dict incr stops ports
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      switch [cell_class $load] {
        register {
          if { $iterm ne [clock_iterm $load] } {
            dict set registers [$load getName] $load
          }
        }
        sram { dict incr stops srams }
        gate { dict incr stops gates }
        logic {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  return [list [dict values $registers] $stops]
}

# REGISTER GROUPS
# Registers are grouped by the clock gate above them. Each group gives its
# size, the least, mean and greatest arrival, and the SRAM's skew against
# it (SRAM arrival minus register arrival) at both extremes.
proc spread { times } {
  set count [llength $times]
  return [list $count [tcl::mathfunc::min {*}$times] \
    [expr { [tcl::mathop::+ {*}$times] / $count }] [tcl::mathfunc::max {*}$times]]
}
proc group_line { label source times sram_time } {
  lassign [spread $times] count earliest mean latest
  return [format "  %-4s %4d  %-52s %6.1f %6.1f %6.1f  %+6.1f %+6.1f" $label $count $source \
    $earliest $mean $latest [expr { $sram_time - $latest }] [expr { $sram_time - $earliest }]]
}
proc report_registers { label registers sram_time } {
  set groups {}
  set all {}
  set untimed 0
  foreach register $registers {
    set clock [clock_iterm $register]
    set time [expr { $clock eq "" ? "" : [arrival $clock] }]
    if { $time eq "" } {
      incr untimed
      continue
    }
    dict lappend groups [lindex [clock_source [$clock getNet]] 0] $time
    lappend all $time
  }
  if { [llength $all] > 0 } {
    puts [group_line $label "all" $all $sram_time]
    foreach source [lsort [dict keys $groups]] {
      puts [group_line "" $source [dict get $groups $source] $sram_time]
    }
  }
  if { $untimed > 0 } {
    puts "  $label $untimed registers without a clock arrival"
  }
  return [llength $all]
}

# LOCATIONS
proc centre { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}
proc manhattan { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

# SRAMS
# An SRAM within 5 um of the core's west or east edge stands in that
# column, any other in the middle.
set srams {}
foreach name $::env(SRAM_CLOCK_MACROS) {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![[$inst getMaster] isBlock] } {
    verdict 0 sram_$name "not in the design"
    continue
  }
  lappend srams $inst
}
set core [$block getCoreArea]
proc column { inst } {
  set box [$inst getBBox]
  if { [ord::dbu_to_microns [expr { [$box xMin] - [$::core xMin] }]] < 5.0 } {
    return west
  }
  if { [ord::dbu_to_microns [expr { [$::core xMax] - [$box xMax] }]] < 5.0 } {
    return east
  }
  return middle
}

set gate [$block findInst $::env(SRAM_CLOCK_GATE)]
if { $gate ne "NULL" } {
  set gate_centre [centre $gate]
}

puts ""
puts [format "  %-4s %4s  %-52s %20s  %13s" side count "clock gate" "arrival min mean max" "skew min max"]
set column_sums {}
foreach sram $srams {
  set name [$sram getName]
  set clock [clock_iterm $sram]
  set time [expr { $clock eq "" ? "" : [arrival $clock] }]
  if { $time eq "" } {
    verdict 0 sram_$name "clock pin without an arrival"
    continue
  }
  lassign [clock_source [$clock getNet]] source levels
  set where [column $sram]
  dict lappend column_sums $where [centre $sram]
  set away ""
  if { $gate ne "NULL" } {
    set away [format ", %.1f um from the memory gate" [manhattan $gate_centre [centre $sram]]]
  }
  puts [format "SRAM %s (%s, %s) clock at %.1f ps through %s and %d buffers%s" \
    $name $where [[$sram getMaster] getName] $time $source $levels $away]

  lassign [walk_back $sram] inputs stops
  set timed_in [report_registers in $inputs $time]
  puts "  in   stops at [dict get $stops ports] ports, [dict get $stops srams] SRAMs, [dict get $stops gates] clock gates"
  lassign [walk_forward $sram] outputs stops
  set timed_out [report_registers out $outputs $time]
  puts "  out  stops at [dict get $stops ports] ports, [dict get $stops srams] SRAMs, [dict get $stops gates] clock gates"
  verdict [expr { $timed_in > 0 }] sram_$name "$timed_in registers on the inputs, $timed_out on the outputs"
}

# MEMORY GATE
# The gate's place, its distance from the centre of each column of SRAMs,
# its arrival, and the arrival and centre of the registers behind it.
if { $gate eq "NULL" } {
  verdict 0 memory_gate "$::env(SRAM_CLOCK_GATE) is not in the design"
  finish
}
puts ""
set gate_time [arrival [$gate findITerm CLK]]
lassign [clock_source [[$gate findITerm CLK] getNet]] source levels
puts [format "memory gate %s at %.2f %.2f um, clock at %s ps through %s and %d buffers" \
  [$gate getName] {*}$gate_centre [expr { $gate_time eq "" ? "none" : [format %.1f $gate_time] }] $source $levels]
foreach where {west middle east} {
  if { ![dict exists $column_sums $where] } {
    continue
  }
  set points [dict get $column_sums $where]
  set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
  puts [format "  %s SRAMs (%d) centred at %.2f %.2f um, %.1f um across and %.1f um along, %.1f um Manhattan" \
    $where [llength $points] $x $y [expr { abs($x - [lindex $gate_centre 0]) }] \
    [expr { abs($y - [lindex $gate_centre 1]) }] [manhattan $gate_centre [list $x $y]]]
}

set sinks {}
set nets [list [[$gate findITerm GCLK] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]] } {
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
}
set register_times {}
set sram_times {}
set timed_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
  set time [arrival $iterm]
  if { $time eq "" } {
    continue
  }
  lappend timed_sinks [concat [centre [$iterm getInst]] $time]
  if { [cell_class [$iterm getInst]] eq "sram" } {
    lappend sram_times $time
    continue
  }
  lappend register_times $time
  lassign [centre [$iterm getInst]] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
if { [llength $register_times] > 0 } {
  lassign [spread $register_times] count earliest mean latest
  set sink_centre [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  puts [format "  %d registers at %.1f %.1f %.1f ps (min, mean, max), centred at %.2f %.2f um, %.1f um from the gate" \
    $count $earliest $mean $latest {*}$sink_centre [manhattan $gate_centre $sink_centre]]
}
if { [llength $sram_times] > 0 } {
  lassign [spread $sram_times] count earliest mean latest
  puts [format "  %d SRAM clock pins at %.1f %.1f %.1f ps (min, mean, max)" $count $earliest $mean $latest]
}

# Each sink weighs by its lateness over the earliest sink, which gives the
# place that would shorten the latest branches.
if { [llength $timed_sinks] > 1 } {
  set earliest [tcl::mathfunc::min {*}[lmap sink $timed_sinks { lindex $sink 2 }]]
  set sum_x 0.0
  set sum_y 0.0
  set sum_weight 0.0
  foreach sink $timed_sinks {
    lassign $sink x y time
    set sum_x [expr { $sum_x + $x * ($time - $earliest) }]
    set sum_y [expr { $sum_y + $y * ($time - $earliest) }]
    set sum_weight [expr { $sum_weight + $time - $earliest }]
  }
  if { $sum_weight > 0.0 } {
    set late_centre [list [expr { $sum_x / $sum_weight }] [expr { $sum_y / $sum_weight }]]
    puts [format "  sinks centred by lateness at %.2f %.2f um, %.1f um from the gate" \
      {*}$late_centre [manhattan $gate_centre $late_centre]]
  }
}
verdict [expr { [llength $sinks] > 0 && $gate_time ne "" }] memory_gate \
  "[llength $sinks] sinks, [llength $register_times] of them timed registers"

finish
