# ARGUMENTS
# top, cols, out, threads and sdc as key=value, keep=A,B optional, one rtl=FILE
# and one sram=MASTER each
set rtl_files {}
set sram_masters {}
foreach word $argv {
  lassign [split $word =] key value
  if {$key eq "rtl"} {
    lappend rtl_files $value
  } elseif {$key eq "sram"} {
    lappend sram_masters $value
  } else {
    set option($key) $value
  }
}
foreach key {top cols out threads sdc} {
  if {![info exists option($key)]} {
    error "synth.tcl: $key=... is missing"
  }
}
set out $option(out)
file mkdir $out
set_thread_count $option(threads)

# LIBRARIES
# Slow corner in three threshold flavours. The SRAM views come last because
# the first library sets the units (ps, fF) and theirs are in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {[llength $sram_masters] == 0} {
  error "synth.tcl: no sram=... given"
}
foreach master $sram_masters {
  read_liberty $lib_dir/$master.lib
}

# The platform's own bars, and the Q-output flops, which have no scan twin
# for the flop swap after the floorplan. Clock gates are never inferred, so
# the instantiated ones need no bar.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the
# sign-off RTL check and the equivalence checker can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# keep=MODULES keeps those modules whole, for a count of cells by unit; the
# netlist for layout is always built flat.
if {[info exists option(keep)]} {
  set_keep_hierarchy -ports [split $option(keep) ,]
}
set_reset_inputs {rst_n hresetn}
read_rtl -top $option(top) -parameter COLS=$option(cols) {*}$rtl_files
link_design

# The unit clock gates are instantiated by hand and stay as written.
set clock_gates [get_cells -quiet -hierarchical *.u_icg]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# CONSTRAINTS
# The constraints take the core period from the design's description in the
# project's folder, which an SDC file may read only as DESIGN_DIR.
set ::env(SCU_ROOT) [pwd]
set ::env(DESIGN_DIR) [pwd]
read_sdc -read_dir /opt/signoff $option(sdc)

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

# NETLIST
write_netlist -flat $out/$option(top).v

# CELL COUNTS
set counts [dict create total 0 buffers 0 inverters 0 registers 0 clock_gates 0 macros 0 ties 0 slvt 0 lvt 0 rvt 0]
set cell_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    dict incr counts registers
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  }
  switch -glob $master {
    *_75t_SL { dict incr counts slvt }
    *_75t_L { dict incr counts lvt }
    *_75t_R { dict incr counts rvt }
  }
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
set summary [open $out/summary.txt w]
puts $summary "standard_cells $standard"
puts $summary "logic_cells [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $summary "logic_cells_no_inverters [expr {$standard - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts inverters]}]"
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "slvt_percent %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
