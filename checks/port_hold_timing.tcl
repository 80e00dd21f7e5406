proc stop { message } {
  puts "PORT HOLD FAIL: $message"
  exit 1
}

# INPUTS
foreach name {PORT_HOLD_THREADS PORT_HOLD_LIBS PORT_HOLD_NETLIST PORT_HOLD_SPEF PORT_HOLD_SDC PORT_HOLD_MODE
              PORT_HOLD_VARIANT PORT_HOLD_BUFFERS PORT_HOLD_OUT PORT_HOLD_MACRO} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
foreach path [concat $::env(PORT_HOLD_LIBS) $::env(PORT_HOLD_NETLIST) $::env(PORT_HOLD_SPEF) $::env(PORT_HOLD_SDC) \
                $::env(PORT_HOLD_BUFFERS)] {
  if { ![file isfile $path] } {
    stop "$path is missing"
  }
}
set_thread_count $::env(PORT_HOLD_THREADS)
set mode $::env(PORT_HOLD_MODE)
set variant $::env(PORT_HOLD_VARIANT)

# HOLD BUFFERS BY PORT
set rule_of [dict create]
set channel [open $::env(PORT_HOLD_BUFFERS)]
set header [split [gets $channel] \t]
if { [lrange $header 0 4] ne {buffer master port group rule} } {
  stop "$::env(PORT_HOLD_BUFFERS) does not begin with the buffer table's header"
}
while { [gets $channel line] >= 0 } {
  lassign [split $line \t] buffer - port - rule
  dict set rule_of $buffer $rule
}
close $channel

# DESIGN
foreach library $::env(PORT_HOLD_LIBS) {
  read_liberty $library
}
read_verilog $::env(PORT_HOLD_NETLIST)
if { [catch { link_design $::env(PORT_HOLD_MACRO) } message] } {
  stop "$::env(PORT_HOLD_MACRO) did not link: $message"
}
read_spef $::env(PORT_HOLD_SPEF)

# The constraints take the port budgets from the mean clock arrival, which
# they find only with the tree marked as built, as in the views' sessions.
set ::clock_tree_built 1
read_sdc $::env(PORT_HOLD_SDC)
set_propagated_clock [all_clocks]

# WORST HOLD PATH FROM EACH INPUT
# The buffers' share of a path runs from the input pin of its first port
# hold buffer to the register. Cone buffers count their own arcs alone.
set table [open $::env(PORT_HOLD_OUT) w]
puts $table [join {variant mode port slack_ps endpoint port_buffers buffer_share_ps cone_buffers cone_ps start_ps required_ps} \t]
set timed 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if { [llength [get_clocks -quiet $name]] > 0 } {
    continue
  }
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  if { $worst eq "" } {
    puts $table [join [list $variant $mode $name none - 0 0 0 0 - -] \t]
    continue
  }
  set first ""
  set start ""
  set end_arrival 0
  set buffers 0
  set cones 0
  set cone_delay 0.0
  set previous ""
  foreach point [get_property $worst points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if { $start eq "" } {
      set start $arrival
    }
    set end_arrival $arrival
    lassign [split $pin /] instance terminal
    if { [dict exists $rule_of $instance] } {
      set rule [dict get $rule_of $instance]
      if { $rule eq "port" && $first eq "" } {
        set first $arrival
      }
      if { $previous ne "" && [lindex $previous 0] eq $instance } {
        if { $rule eq "port" } {
          incr buffers
        } elseif { $rule eq "cone" } {
          incr cones
          set cone_delay [expr { $cone_delay + $arrival - [lindex $previous 1] }]
        }
      }
    }
    set previous [list $instance $arrival]
  }
  set share [expr { $first eq "" ? 0.0 : $end_arrival - $first }]
  puts $table [format "%s\t%s\t%s\t%.2f\t%s\t%d\t%.2f\t%d\t%.2f\t%.2f\t%.2f" $variant $mode $name \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]] $buffers $share $cones $cone_delay \
    $start [get_property $worst required]]
  incr timed
}
close $table
if { $timed == 0 } {
  stop "no input of $::env(PORT_HOLD_NETLIST) has a hold path under $::env(PORT_HOLD_SDC)"
}
puts "$variant $mode: worst hold paths of $timed inputs written to $::env(PORT_HOLD_OUT)"
