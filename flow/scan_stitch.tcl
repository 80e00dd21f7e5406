# FIRST PLACEMENT
# Timing-driven like the main placement, which starts again from the centre.
# A plain placement here put read data registers up to 50 um from where the
# main one took them.
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density [place_density_with_lb_addon] -timing_driven
}

# SPARE CELLS
if { [env_var_exists_and_non_empty SCU_SPARES_TCL] } {
  source $::env(SCU_SPARES_TCL)
}

# CLOCK DOMAINS
proc clock_source { net } {
  set gate ""
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set port [$bterm getName]
        return [list $port [expr { $gate eq "" ? $port : $gate }]]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        set driver_master [[$driver getMaster] getName]
        if { [string match ICG* $driver_master] } {
          if { $gate eq "" } {
            set gate [$driver getName]
          }
          set next [[$driver findITerm CLK] getNet]
        } elseif { [regexp {^(BUF|INV|CKINV|HB)} $driver_master] } {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    if { $next eq "NULL" } {
      return [list "" ""]
    }
    set net $next
  }
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [clock_source [[$inst findITerm CLK] getNet]] port gate
  switch $port {
    clk     { lappend core_flops [list $inst $x $y $gate] }
    hclk    { lappend fabric_flops [list $inst $x $y $gate] }
    default { utl::error FLW 920 "Scan flop [$inst getName] has no clock from clk or hclk." }
  }
}

# CHAIN ORDER
# Strips are stitched gate by gate, because flops behind different clock
# gates share only the root of the tree and a link between them mostly
# needs hold buffers. Groups alternate their climbing half to keep each
# change of gate short.
proc order_group { flops east_first } {
  set flops [lsort -integer -index 1 $flops]
  if { $east_first } {
    set flops [lreverse $flops]
  }
  set half [expr { [llength $flops] / 2 }]
  set up   [lsort -integer -index 2 [lrange $flops 0 [expr { $half - 1 }]]]
  set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $up $down]
}

proc order_strip { flops } {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set starts {}
  dict for {gate members} $groups {
    lappend starts [list $gate [tcl::mathfunc::min {*}[lmap flop $members { lindex $flop 2 }]]]
  }
  set order {}
  set east_first 0
  foreach start [lsort -integer -index 1 $starts] {
    foreach flop [order_group [dict get $groups [lindex $start 0]] $east_first] {
      lappend order [lindex $flop 0]
    }
    set east_first [expr { !$east_first }]
  }

  # A chain must not end on the first stage of a synchronizer, whose output
  # would then reach a port.
  set last [expr { [llength $order] - 1 }]
  for { set i $last } { $i >= 0 } { incr i -1 } {
    if { ![string match *first_stage* [[lindex $order $i] getName]] } {
      break
    }
  }
  if { $i < 0 } {
    utl::error FLW 921 "A chain holds only synchronizer first stages."
  }
  set tail [lindex $order $i]
  set order [lreplace $order $i $i]
  lappend order $tail
  return $order
}

set core_chains $::env(SCU_CORE_CHAINS)
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * [llength $core_flops] / $core_chains }]
  set last  [expr { ($chain + 1) * [llength $core_flops] / $core_chains - 1 }]
  lappend chains [order_strip [lrange $core_flops $first $last]]
}
lappend chains [order_strip $fabric_flops]

# STITCHING
# SDFH has only QN, and each stage inverts.
set mapping [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $mapping "chain\tposition\tclock\tinstance"
set index 0
foreach order $chains {
  set clock [expr { $index < $core_chains ? "clk" : "hclk" }]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  set changes 0
  set last_gate ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $mapping "$index\t$position\t$clock\t[$inst getName]"
    set gate [lindex [clock_source [[$inst findITerm CLK] getNet]] 1]
    if { $position > 0 && $gate ne $last_gate } {
      incr changes
    }
    set last_gate $gate
    incr position
  }

  # Replace the RTL tie on scan_out
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while { $old_net ne "NULL" && [llength [$old_net getBTerms]] == 0
          && [llength [$old_net getITerms]] <= 1 } {
    set next "NULL"
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if { [regexp {^(BUF|TIE)} [[$driver getMaster] getName]] } {
        set input [$driver findITerm A]
        if { $input ne "NULL" } {
          set next [$input getNet]
        }
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  utl::info FLW 922 "Scan chain $index on $clock: [llength $order] flops, $changes changes of clock gate."
  incr index
}
close $mapping
