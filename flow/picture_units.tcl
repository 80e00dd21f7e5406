# UNIT PICTURE
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# REGISTERS BY NAME
# The GUI has eight highlight groups with fixed colours, so some units share
# one. Each SRAM's read registers go with the unit that reads them.
set units {
  gather           0 #00ff00 {^(u_engine\.u_gather|u_feat\d|u_pair\d)\.}
  "slices 0 to 3"  1 #ffff00 {^u_engine\.g_slice}
  scatter          2 #00ffff {^u_engine\.u_(scatter|acc\d)\.}
  requantizer      3 #ff00ff {^u_engine\.u_requant\.}
  grouping         4 #ff0000 {^u_engine\.u_group\.}
  "sequencer, AHB" 5 #008000 {^(u_ctrl|u_ahb)\.}
  "weight buffer"  6 #800080 {^(u_engine\.u_wbuf|u_wgt\d)\.}
  "chain, loader"  7 #0000ff {^(u_chain|u_loader)\.}
}
set named {0 0 0 0 0 0 0 0}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } continue
  set name [$inst getName]
  foreach {unit group color pattern} $units {
    if { [regexp $pattern $name] } {
      set label($name) $group
      lset named $group [expr { [lindex $named $group] + 1 }]
      break
    }
  }
}
foreach {unit group color pattern} $units {
  if { [lindex $named $group] == 0 } {
    error "no cell of $unit found by name"
  }
}

# LOGIC BY CONNECTION
# Synthesis names the logic cells by number only. Each of them takes the
# unit that most of its labelled neighbours have, in waves out from the
# registers. Nets of more than 40 pins are left out, because a reset or
# scan enable tells nothing of the unit.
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

# WAVES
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
    set votes {0 0 0 0 0 0 0 0}
    foreach other $neighbours($name) {
      if { [info exists label($other)] } {
        lset votes $label($other) [expr { [lindex $votes $label($other)] + 1 }]
      }
    }
    set most [tcl::mathfunc::max {*}$votes]
    if { $most == 0 } {
      lappend rest $name
    } else {
      lappend found $name [lsearch -exact $votes $most]
    }
  }
  if { [llength $found] == 0 } break
  foreach {name group} $found {
    set label($name) $group
  }
  set open $rest
}

# CELLS PER UNIT
# Buffers of the clock tree and of repair keep the neutral colour.
set highlight {}
set cells {0 0 0 0 0 0 0 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists label($name)] && [$inst getSourceType] ne "TIMING" } {
    lappend highlight $name $label($name)
    lset cells $label($name) [expr { [lindex $cells $label($name)] + 1 }]
  }
}
foreach {unit group color pattern} $units {
  puts [format "%-16s %6d cells, %5d by name" $unit [lindex $cells $group] [lindex $named $group]]
}

# PICTURE
# The GUI's commands work only inside a GUI session. gui::show opens one
# offscreen, runs the commands below in it and closes it again.
gui::show {
  foreach {name group} $highlight {
    gui::highlight_inst $name $group
  }
  # The highlights are drawn only after the next change of the selection.
  gui::clear_selections

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false

  # SRAM NAMES
  # The accumulators' names are wider than their macros, so they break
  # after the dot.
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set lines [split [string map {.u_macro "" . ". "} [$inst getName]]]
    set y [expr { $y + 2.5 * ([llength $lines] - 1) }]
    foreach line $lines {
      gui::add_label $x $y $line center white 13
      set y [expr { $y - 5 }]
    }
  }

  # CHAIN CHANNEL
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set first [[$block findBTerm {cin_data[0]}] getBBox]
  set last [[$block findBTerm cin_valid] getBBox]
  set y [ord::dbu_to_microns [expr { ([$first yMin] + [$last yMax]) / 2 }]]
  gui::add_label 9 $y "chain in" center white 12
  gui::add_label [expr { $width - 9 }] $y "chain out" center white 12

  # LEGEND
  set x [expr { $width + 5 }]
  set y [expr { $height - 8 }]
  foreach {unit group color pattern} $units {
    gui::add_label $x $y "\u2588" "left center" $color 18
    gui::add_label [expr { $x + 6 }] $y $unit "left center" white 15
    set y [expr { $y - 9 }]
  }
  gui::add_label $x $y "\u2588" "left center" #808080 18
  gui::add_label [expr { $x + 6 }] $y "tree, repair buffers" "left center" white 15

  save_image -area [list 0 0 [expr { $width + 65 }] $height] -width 787 [file normalize $::env(LAYOUT_IMAGE)]
} false
