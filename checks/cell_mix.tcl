set_thread_count $::env(CELL_MIX_THREADS)
set database $::env(CELL_MIX_DB)
set slvt_limit $::env(CELL_MIX_SLVT_MAX)
set utilization_low $::env(CELL_MIX_UTILIZATION_MIN)
set utilization_high $::env(CELL_MIX_UTILIZATION_MAX)

proc fail {message} {
  puts "FAIL: cell mix, $message"
  exit 1
}

# DATABASE
if {![file isfile $database]} {
  fail "$database is missing"
}
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  foreach lef $::env(CELL_MIX_LEFS) {
    if {![file isfile $lef]} {
      fail "$lef is missing"
    }
    read_lef $lef
  }
  read_def $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CELLS
# Fillers take no part in either figure. Taps count in the utilization but
# not in the threshold mix, since they carry no logic.
set count [dict create standard 0 slvt 0 lvt 0 rvt 0 taps 0 fillers 0 macros 0]
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr count macros
    dict set area macros [expr {[dict get $area macros] + $size}]
  } elseif {$type eq "CORE_SPACER"} {
    dict incr count fillers
  } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
    dict incr count taps
    dict set area taps [expr {[dict get $area taps] + $size}]
  } else {
    dict incr count standard
    dict set area cells [expr {[dict get $area cells] + $size}]
    switch -glob [$master getName] {
      *_75t_SL { dict incr count slvt }
      *_75t_L { dict incr count lvt }
      *_75t_R { dict incr count rvt }
    }
  }
}
if {[dict get $count standard] == 0} {
  fail "no standard cells in $database"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  fail "no core rows in $database"
}
puts [format "die  %.3f x %.3f um, at %.3f %.3f" [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]]]
puts [format "core %.3f x %.3f um, at %.3f %.3f, %.1f um2" [um [$core dx]] [um [$core dy]] \
  [um [$core xMin]] [um [$core yMin]] $core_area]

# FIGURES
set standard [dict get $count standard]
set slvt_share [expr {100.0 * [dict get $count slvt] / $standard}]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "standard cells %d: SLVT %d, LVT %d, RVT %d; taps %d, fillers %d, macros %d" $standard \
  [dict get $count slvt] [dict get $count lvt] [dict get $count rvt] \
  [dict get $count taps] [dict get $count fillers] [dict get $count macros]]
puts [format "area: cells %.1f um2, taps %.1f um2, macros %.1f um2" \
  [dict get $area cells] [dict get $area taps] [dict get $area macros]]

set failures {}
if {$slvt_share > $slvt_limit} {
  lappend failures [format "SLVT share %.1f%% over %s%%" $slvt_share $slvt_limit]
}
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  lappend failures [format "utilization %.1f%% outside %s to %s%%" $utilization $utilization_low $utilization_high]
}
set figures [format "SLVT %.1f%% of standard cells (at most %s%%), utilization %.1f%% (%s to %s%%)" \
  $slvt_share $slvt_limit $utilization $utilization_low $utilization_high]
if {[llength $failures]} {
  fail "[join $failures {, }]; $figures"
}
puts "PASS: cell mix, $figures"
