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
proc clock_levels_up { net } {
  set levels 0
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && $levels < 64 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    incr levels
    set net [[$driver findITerm A] getNet]
  }
  return $levels
}
proc clock_sinks_below { net } {
  set sinks {}
  set depth 0
  set nets [list [list $net 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]] } {
        lappend nets [list [[$load findITerm Y] getNet] [expr { $level + 1 }]]
      } else {
        lappend sinks $load
        set depth [expr { max($depth, $level) }]
      }
    }
  }
  return [list $depth $sinks]
}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set pin [get_pins "$name/CLK"]
  set time [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 }]
  set above [expr { [clock_levels_up [[$inst findITerm CLK] getNet]] - 1 }]
  lassign [clock_sinks_below [[$inst findITerm GCLK] getNet]] below sinks
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr { [llength $sinks] == 0 ? 0.0 : [ord::dbu_to_microns [expr { round(abs($sum_x / [llength $sinks] - $gate_x) + abs($sum_y / [llength $sinks] - $gate_y)) }]] }]
  set enable [find_timing_paths -to [get_pins "$name/ENA"] -path_delay max]
  if { [llength $enable] == 0 } {
    verdict 0 gate_enable "$name: no timed path to the enable"
    continue
  }
  set cells {}
  foreach point [get_property [lindex $enable 0] points] {
    lappend cells [get_full_name [get_property [get_property $point pin] instance]]
  }
  set depth [expr { [llength [lsort -unique $cells]] - 2 }]
  puts [format "clock gate %s at %.1f ps, %d buffers above and %d below, %d registers %.1f um from the gate, enable slack %.1f ps through %d cells" \
    $name $time $above $below [llength $sinks] $distance [get_property [lindex $enable 0] slack] $depth]
}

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
