proc stop { message } {
  puts "PORT HOLD FAIL: $message"
  exit 1
}

# INPUTS
foreach name {PORT_HOLD_DB PORT_HOLD_LIST} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
if { ![file isfile $::env(PORT_HOLD_DB)] } {
  stop "$::env(PORT_HOLD_DB) is missing"
}
if { [catch { read_db $::env(PORT_HOLD_DB) } message] } {
  stop "reading $::env(PORT_HOLD_DB) failed: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  stop "$::env(PORT_HOLD_DB) holds no design"
}

# CELLS
# The kinds follow the hold report: buffers and inverters other than spares
# are passed through, and flops, clock gates and SRAMs end a path.
set kinds [dict create]
proc master_kind { master } {
  global kinds
  set name [$master getName]
  if { ![dict exists $kinds $name] } {
    if { [$master isBlock] } {
      set kind register
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $name] } {
      set kind buffer
    } elseif { [string match ICG* $name] || [$master isSequential] } {
      set kind register
    } else {
      set kind logic
    }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}
proc inst_kind { inst } {
  set kind [master_kind [$inst getMaster]]
  if { $kind eq "buffer" && [string match spare_* [$inst getName]] } {
    return logic
  }
  return $kind
}
proc is_hold { inst } {
  return [regexp {^hold\d+$} [$inst getName]]
}
proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc port_group { name } {
  switch -regexp -- $name {
    {^cin_} { return cin }
    {^cout_} { return cout }
    {^res_} { return res }
    {^(ahb_|hresetn$)} { return ahb }
    {^scan_in} { return scan_in }
    {^scan_out} { return scan_out }
    default { return other }
  }
}

# FORWARD FROM EACH INPUT PORT
# A hold buffer reached through buffers and inverters alone has the port as
# its driver, as the hold report traces it (rule port). One reached through
# logic before any register has a cell as its driver and is counted apart
# (rule cone), since the hold report puts it with the register paths.
set found [dict create]
set ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  incr ports
  set port [$bterm getName]
  set pending [list [list [$bterm getNet] port]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net rule
    set pending [lrange $pending 0 end-1]
    set key "[$net getId] $rule"
    if { [dict exists $seen $key] } {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set kind [inst_kind $load]
      if { $kind eq "register" } {
        continue
      }
      if { $kind eq "logic" } {
        foreach out [output_nets $load] {
          lappend pending [list $out cone]
        }
        continue
      }
      if { [is_hold $load] } {
        dict lappend found [$load getName] [list $rule $port $load]
      }
      foreach out [output_nets $load] {
        lappend pending [list $out $rule]
      }
    }
  }
}
if { $ports == 0 } {
  stop "$::env(PORT_HOLD_DB) has no input port"
}

# BACK FROM EACH OUTPUT PORT
# Only to tell the output side of the hold report's port class apart.
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } {
    continue
  }
  set net [$bterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    set source ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [$iterm getInst]
      }
    }
    if { $source eq "" || [inst_kind $source] ne "buffer" } {
      break
    }
    if { [is_hold $source] } {
      dict lappend found [$source getName] [list output [$bterm getName] $source]
    }
    set net [input_net $source]
  }
}

# ONE ROW A BUFFER
# The port rule comes first, then the output side, then the cone. A cone
# buffer behind several ports lists them all.
set rows {}
dict for {name reaches} $found {
  foreach rule {port output cone} {
    set chosen [lsearch -all -inline -index 0 $reaches $rule]
    if { [llength $chosen] > 0 } {
      break
    }
  }
  set names [lsort -unique [lmap reach $chosen { lindex $reach 1 }]]
  set groups [lsort -unique [lmap port $names { port_group $port }]]
  if { $rule ne "cone" && [llength $names] > 1 } {
    stop "$name lies on a buffer chain of more than one port: $names"
  }
  set load [lindex $chosen 0 2]
  set in [input_net $load]
  set out [lindex [output_nets $load] 0]
  if { $in eq "NULL" || $out eq "" } {
    stop "$name has an unconnected pin"
  }
  lappend rows [list $name [[$load getMaster] getName] [join $names +] [join $groups +] $rule \
    [$in getName] [$out getName]]
}

# EVERY HOLD BUFFER
set total 0
foreach inst [$block getInsts] {
  if { [is_hold $inst] } {
    incr total
  }
}
if { $total == 0 } {
  stop "no instance named hold<n> in $::env(PORT_HOLD_DB)"
}

# TABLE
if { [catch { set table [open $::env(PORT_HOLD_LIST) w] } message] } {
  stop "cannot write $::env(PORT_HOLD_LIST): $message"
}
puts $table [join {buffer master port group rule input_net output_net} \t]
foreach row [lsort -index 0 -dictionary $rows] {
  puts $table [join $row \t]
}
close $table
puts "hold buffers: $total in $::env(PORT_HOLD_DB), [llength $rows] on the paths of $ports input ports or on output buffer chains"
puts "PORT HOLD BUFFERS WRITTEN: $::env(PORT_HOLD_LIST)"
