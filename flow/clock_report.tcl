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
  puts "clock report: $failures failed"
  exit [expr { $failures > 0 }]
}

# INPUTS
foreach name {LAYOUT_DB LAYOUT_SDC LAYOUT_LIBS LAYOUT_RC CLOCK_NAMES CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT CLOCK_REPORT_FILE} {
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
set_propagated_clock [all_clocks]

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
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
  set spef [file rootname $::env(CLOCK_REPORT_FILE)].spef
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

# SINKS OF EACH CLOCK
# Arrival is the midpoint of early and late, to keep the derates out of the
# skew.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_pins "[$inst getName]/clk"
  }
}
set found_macro_pins {}

foreach clock_name $::env(CLOCK_NAMES) {
  if { [llength [get_clocks -quiet $clock_name]] == 0 } {
    verdict 0 sinks_$clock_name "no clock $clock_name"
    continue
  }
  set arrivals {}
  set insertion -1e9
  set macro_count 0
  foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" || abs($late) > 1e6 } {
      continue
    }
    set name [get_full_name $pin]
    dict set arrivals $name [expr { ($early + $late) / 2.0 }]
    set insertion [expr { max($insertion, $late) }]
    if { [lsearch -exact $macro_pins $name] >= 0 } {
      lappend found_macro_pins $name
      incr macro_count
    }
  }
  set slowest 0.0
  set slowest_pin ""
  dict for {name time} $arrivals {
    set slew [get_property [get_pins $name] slew_max_rise]
    if { $slew > $slowest } {
      set slowest $slew
      set slowest_pin $name
    }
  }
  set count [dict size $arrivals]
  verdict [expr { $count > 0 }] sinks_$clock_name "$count sinks, $macro_count of them SRAM clock pins"
  if { $count == 0 } {
    continue
  }
  set times [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / $count }]
  set skew [expr { $latest - $earliest }]
  puts [format "%s: mean arrival %.1f ps, earliest %.1f, latest %.1f" $clock_name $mean $earliest $latest]
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  puts "  earliest sinks: [lrange $sorted 0 5]"
  puts "  latest sinks: [lrange $sorted end-5 end]"
  dict for {name time} $arrivals {
    if { [lsearch -exact $found_macro_pins $name] >= 0 } {
      puts [format "  SRAM %s at %.1f ps, %+.1f from the mean" $name $time [expr { $time - $mean }]]
    }
  }
  puts [format "%s: slowest clock edge %.1f ps at %s" $clock_name $slowest $slowest_pin]
  verdict [expr { $insertion <= $::env(CLOCK_INSERTION_LIMIT) }] insertion_$clock_name \
    [format "%.1f ps at the latest sink, %s ps at most" $insertion $::env(CLOCK_INSERTION_LIMIT)]
  verdict [expr { $skew <= $::env(CLOCK_SKEW_LIMIT) }] skew_$clock_name \
    [format "%.1f ps over %d sinks, %s ps at most" $skew $count $::env(CLOCK_SKEW_LIMIT)]
  set ::clock_mean($clock_name) $mean
  set ::clock_arrivals($clock_name) $arrivals
}

set missing {}
foreach name $macro_pins {
  if { [lsearch -exact $found_macro_pins $name] < 0 } {
    lappend missing $name
  }
}
verdict [expr { [llength $missing] == 0 && [llength $macro_pins] > 0 }] sram_sinks \
  "[llength $macro_pins] SRAM clock pins, not on a clock: $missing"

# CLOCK GATES
# The walk up from a gate follows each buffer's A pin to the clock port, or
# to the GCLK of a gate above, and goes on from that gate's CLK. On the root
# the buffer fed by the port is left out of the count above, because every
# sink shares it.
proc gate_source { net } {
  set buffers 0
  while { $buffers <= 64 } {
    if { $net eq "NULL" } {
      return [list none "an unconnected pin" $buffers]
    }
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [list port [[lindex $ports 0] getName] [expr { max($buffers - 1, 0) }]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return [list none "net [$net getName], which has no driver" $buffers]
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [list gate [$driver getName] $buffers]
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      return [list none "[$driver getName] ($master), which has no pin A" $buffers]
    }
    incr buffers
    set net [$input getNet]
  }
  return [list none "more than 64 buffers" $buffers]
}

proc gate_loads { net } {
  set registers {}
  set gates {}
  set depth 0
  set nets [list [list $net 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV)} $master] } {
        lappend nets [list [[$load findITerm Y] getNet] [expr { $level + 1 }]]
        continue
      }
      if { [string match ICG* $master] } {
        lappend gates [$load getName]
      } else {
        lappend registers $load [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
      }
      set depth [expr { max($depth, $level) }]
    }
  }
  return [list $depth $registers $gates]
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    dict set gates [$inst getName] [gate_source [[$inst findITerm CLK] getNet]]
  }
}

# Levels go up through the gates above until the walk reaches a port.
set gate_failures 0
set gate_level {}
set gate_clock {}
dict for {name source} $gates {
  set level 1
  set top $source
  while { [lindex $top 0] eq "gate" && [dict exists $gates [lindex $top 1]] && $level <= [dict size $gates] } {
    set top [dict get $gates [lindex $top 1]]
    incr level
  }
  if { [lindex $top 0] ne "port" } {
    verdict 0 gate_source "$name: the walk up its clock stops at [lindex $top 1]"
    incr gate_failures
  } elseif { [lsearch -exact $::env(CLOCK_NAMES) [lindex $top 1]] < 0 } {
    verdict 0 gate_source "$name: fed from port [lindex $top 1], which is no clock"
    incr gate_failures
  } else {
    dict set gate_level $name $level
    dict set gate_clock $name [lindex $top 1]
  }
}

set gate_sinks {}
set below_gates {}
foreach name [lsort [dict keys $gate_level]] {
  lassign [dict get $gates $name] kind source above
  set level [dict get $gate_level $name]
  set clock [dict get $gate_clock $name]
  set inst [[ord::get_db_block] findInst $name]
  set pin [get_pins "$name/CLK"]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" || abs($late) > 1e6 } {
    verdict 0 gate_clock "$name: no clock arrives at its CLK"
    incr gate_failures
    continue
  }
  set time [expr { ($early + $late) / 2.0 }]
  lassign [gate_loads [[$inst findITerm GCLK] getNet]] below loads children
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  foreach {load clock_pin} $loads {
    lassign [$load getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr registers
    dict lappend gate_sinks $clock $clock_pin
    if { $level > 1 } {
      dict lappend below_gates $clock $clock_pin
    }
  }
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr { $registers == 0 ? 0.0 : [ord::dbu_to_microns [expr { round(abs($sum_x / $registers - $gate_x) + abs($sum_y / $registers - $gate_y)) }]] }]

  # The ENA setup check of a gate below another is timed on the gated
  # clock at its own CLK, so the capture pin and clock are checked.
  set enable [find_timing_paths -to [get_pins "$name/ENA"] -path_delay max]
  if { [llength $enable] == 0 } {
    verdict 0 gate_enable "$name: no timed path to the enable"
    incr gate_failures
    continue
  }
  set path [lindex $enable 0]
  set capture_pin [get_property $path endpoint_clock_pin]
  set capture_clock [get_property $path endpoint_clock]
  set capture_pin [expr { $capture_pin eq "" ? "no pin" : [get_full_name $capture_pin] }]
  set capture_clock [expr { $capture_clock eq "" ? "no clock" : [get_name $capture_clock] }]
  if { $capture_pin ne [get_full_name $pin] || $capture_clock ne $clock } {
    verdict 0 gate_enable "$name: the enable is checked against $capture_clock at $capture_pin, not $clock at its own CLK"
    incr gate_failures
    continue
  }
  set cells {}
  foreach point [get_property $path points] {
    lappend cells [get_full_name [get_property [get_property $point pin] instance]]
  }
  set depth [expr { [llength [lsort -unique $cells]] - 2 }]
  set place [expr { $level == 1 ? "level 1 on $clock" : "level $level below $source" }]
  set nested [expr { [llength $children] > 0 ? ", [llength $children] gates below it" : "" }]
  puts [format "clock gate %s %s at %.1f ps, %d buffers above and %d below, %d registers %.1f um from the gate%s, enable slack %.1f ps through %d cells" \
    $name $place $time $above $below $registers $distance $nested [get_property $path slack] $depth]
}

# Every register below a gate, at any level, must be a sink of the gate's
# clock in the insertion and skew above.
foreach clock [lsort [dict keys $gate_sinks]] {
  set missing {}
  foreach name [dict get $gate_sinks $clock] {
    if { ![info exists ::clock_arrivals($clock)] || ![dict exists $::clock_arrivals($clock) $name] } {
      lappend missing $name
    }
  }
  set count [llength [dict get $gate_sinks $clock]]
  set nested [expr { [dict exists $below_gates $clock] ? [llength [dict get $below_gates $clock]] : 0 }]
  set detail "$count registers below gates, $nested of them below a gate of level 2 or more, [llength $missing] not among the sinks of $clock"
  if { [llength $missing] > 0 } {
    append detail ", e.g. [join [lrange $missing 0 2] {, }]"
  }
  verdict [expr { [llength $missing] == 0 }] gate_sinks_$clock $detail
}
set levels {}
foreach level [lsort -unique -integer [dict values $gate_level]] {
  set count [llength [lsearch -all -exact [dict values $gate_level] $level]]
  lappend levels "$count at level $level"
}
verdict [expr { $gate_failures == 0 && [dict size $gate_level] > 0 }] clock_gates \
  "[dict size $gate_level] of [dict size $gates] gates traced to their clock, [join $levels {, }]"

# PORT REGISTERS
if { [info exists ::clock_mean(clk)] } {
  set port_registers {}
  foreach port [get_ports {cin_* res_ready}] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      lappend port_registers [get_full_name [get_property $pin instance]]
    }
  }
  foreach port [get_ports {cout_* res_data* res_valid}] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      lappend port_registers [get_full_name [get_property $pin instance]]
    }
  }
  set worst 0.0
  set worst_name ""
  set counted 0
  foreach inst [lsort -unique $port_registers] {
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "is_register_clock == 1"] {
      set name [get_full_name $pin]
      if { [dict exists $::clock_arrivals(clk) $name] } {
        set offset [expr { [dict get $::clock_arrivals(clk) $name] - $::clock_mean(clk) }]
        incr counted
        if { abs($offset) > abs($worst) } {
          set worst $offset
          set worst_name $name
        }
      }
    }
  }
  puts [format "port registers: %d, farthest from the mean %+.1f ps at %s" $counted $worst $worst_name]
}

finish
