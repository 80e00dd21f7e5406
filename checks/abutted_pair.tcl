# sta takes its thread count on the command line
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(PAIR_THREADS)
}
set mode $::env(PAIR_MODE)
set corner $::env(PAIR_CORNER)
set top $::env(PAIR_TOP)
set macro $::env(PAIR_MACRO)
set seam_pattern "cout_*"

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}

# DESIGN
if {$mode eq "flat"} {
  foreach library $::env(PAIR_LIBS) {
    need_file $library
    read_liberty $library
  }
  need_file $::env(PAIR_MACRO_NETLIST)
  read_verilog $::env(PAIR_MACRO_NETLIST)
} elseif {$mode eq "views"} {
  need_file $::env(PAIR_VIEW_LIB)
  read_liberty $::env(PAIR_VIEW_LIB)
} else {
  fail "PAIR_MODE must be flat or views, not $mode"
}
need_file $::env(PAIR_TOP_NETLIST)
read_verilog $::env(PAIR_TOP_NETLIST)
if {[catch {link_design $top} message] || [llength [get_cells -quiet {u_west u_east}]] != 2} {
  fail "$top did not link with two copies of $macro: $message"
}

foreach copy [get_cells {u_west u_east}] {
  if {[get_property $copy ref_name] ne $macro} {
    fail "[get_full_name $copy] is a [get_property $copy ref_name], not $macro"
  }
}

# PARASITICS
# read_spef -path keeps each copy's part of a net across the seam apart, so
# the wire from the west driver to the east load loses its resistance and the
# flat timing misses its delay. By default the copies' SPEF is therefore
# joined into one file for the pair, with the seam nets stitched at the pins.
if {$mode eq "flat"} {
  if {$::env(PAIR_JOINED_SPEF) ne ""} {
    need_file $::env(PAIR_JOINED_SPEF)
    read_spef $::env(PAIR_JOINED_SPEF)
    set parasitics "one SPEF for the pair, seam nets joined"
  } else {
    need_file $::env(PAIR_SPEF)
    foreach copy {u_west u_east} {
      read_spef -path $copy $::env(PAIR_SPEF)
    }
    set parasitics "the macro's SPEF under each copy (read_spef -path), seam nets not joined"
  }
  puts "parasitics: $parasitics"
}

# CONSTRAINTS
# The clock, its uncertainties and the design's derates are taken from the
# macro's own SDC. Derates on library cells name the SRAMs, which only the
# flat netlist holds. The timing models leave the derates of their session
# out, so the views get the design's derates here too. PAIR_VIEW_DERATES=0
# leaves them off, for views written with the derates inside. The macro's
# clock is defined once on both copies' clock ports, so that no path between
# the copies crosses clocks.
need_file $::env(PAIR_SDC)
if {![string is double -strict $::env(PAIR_CORE_PERIOD_PS)] || $::env(PAIR_CORE_PERIOD_PS) <= 0} {
  fail "no core period given in PAIR_CORE_PERIOD_PS"
}
set core_period $::env(PAIR_CORE_PERIOD_PS)
set apply_derates [expr {$mode eq "flat" || $::env(PAIR_VIEW_DERATES)}]
set taken [dict create clock 0 setup 0 hold 0 late 0 early 0]
set sdc [open $::env(PAIR_SDC)]
foreach line [split [read $sdc] "\n"] {
  set line [string trim $line]
  if {[regexp {^create_clock\s.*\[get_ports clk\]$} $line]} {
    regsub {\[get_ports clk\]$} $line {[get_ports {west_clk east_clk}]} line
    eval $line
    dict incr taken clock
  } elseif {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+\S+\s+\[all_clocks\]$} $line -> kind]} {
    eval $line
    dict incr taken $kind
  } elseif {[regexp {^set_timing_derate\s+-(late|early)\s} $line -> kind]} {
    set on_library_cells [string match {*get_lib_cells*} $line]
    if {!$on_library_cells} {
      dict incr taken $kind
    }
    if {$apply_derates && (!$on_library_cells || $mode eq "flat")} {
      eval $line
    }
  }
}
close $sdc
dict for {kind count} $taken {
  if {$count == 0} {
    fail "no $kind constraint found in $::env(PAIR_SDC)"
  }
}
if {[llength [get_clocks clk]] != 1 || [llength [get_property [get_clocks clk] sources]] != 2} {
  fail "no clock clk on west_clk and east_clk of the pair"
}

# scan_en is low whenever the macro computes
set_case_analysis 0 [get_ports {west_scan_en east_scan_en}]

# CLOCK ARRIVAL
if {$::env(PAIR_CLOCK_TREE)} {
  set_propagated_clock [get_clocks clk]
  set clocking "propagated through each copy's own tree"
} else {
  set clocking "ideal, as no clock tree is built yet"
}
set offsets $::env(PAIR_EAST_CLOCK_OFFSETS_PS)
if {[llength $offsets] == 0} {
  fail "no east clock offsets given"
}
foreach offset $offsets {
  if {![string is double -strict $offset]} {
    fail "east clock offset $offset is not a number of ps"
  }
}
puts "clock assumption: west_clk is the reference, and east_clk takes a source latency of [join $offsets {, }] ps in turn (negative is early); inside the copies the clock is $clocking"
puts "derates: [expr {$apply_derates ? {from the SDC} : {none at the top}}]"

# CHAIN PATHS ACROSS THE SEAM
set seam_pins [get_pins u_west/$seam_pattern]
if {[llength $seam_pins] == 0} {
  fail "no seam pins u_west/$seam_pattern"
}
set table [open $::env(PAIR_OUT) w]
puts $table "corner\tmode\toffset_ps\tcheck\tbit\tslack_ps\tstartpoint\tendpoint"
set count 0
set problems 0
foreach offset $offsets {
  # The SDC and the libraries count time in ps, so the offset goes in unscaled.
  set_clock_latency -source $offset [get_ports east_clk]

  foreach {check delay} {setup max hold min} {
    foreach pin $seam_pins {
      set bit [string range [get_full_name $pin] [string length u_west/] end]
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts "offset $offset $check $bit: no path"
        puts $table "$corner\t$mode\t$offset\t$check\t$bit\tnone\t-\t-"
        incr problems
        continue
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      set start [get_full_name [get_property $worst startpoint]]
      set end [get_full_name [get_property $worst endpoint]]
      if {![string match u_west/* $start] || ![string match u_east/* $end]} {
        puts "offset $offset $check $bit: the path runs from $start to $end, not from the west copy to the east copy"
        incr problems
      }
      puts $table [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s\t%s" $corner $mode $offset $check $bit \
        [get_property $worst slack] $start $end]
      incr count
    }
  }

  # WORST PATHS AT THIS OFFSET
  puts "east clock offset $offset ps"
  set worst_setup [find_timing_paths -through $seam_pins -path_delay max -group_path_count 1]
  if {[llength $worst_setup]} {
    report_checks -through $seam_pins -path_delay max -format full_clock -digits 1
  }
  set worst_hold [find_timing_paths -through $seam_pins -path_delay min -group_path_count 1]
  if {[llength $worst_hold]} {
    report_checks -through $seam_pins -path_delay min -format full_clock -digits 1
  }
}
close $table
puts "$corner $mode: $count chain paths at [llength $offsets] east clock offsets written to $::env(PAIR_OUT), $problems problems"

if {$problems} {
  fail "$problems seam bits without a chain path from the west copy to the east copy"
}
