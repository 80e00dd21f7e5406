# PORT BUFFERS
# Timing-driven placement can rebuffer an input's net and take out the
# buffer that the port was given, while sign-off wants one at every port.
# Missing ones go back, and the nets from the data inputs to their buffers
# are kept from later repairs. The clock ports are left to the tree.
buffer_ports -inputs
set port_nets {}
foreach port [get_ports -filter "direction == input"] {
  if { [get_name $port] ni {clk hclk} } {
    lappend port_nets [get_nets -of_objects $port]
  }
}
set_dont_touch $port_nets

# TIMING REPAIR AFTER PLACEMENT
# The stock placement stage repairs only slew and load. Setup is repaired
# here, ahead of detailed placement, so that the placed timing is the
# starting point of the tree and not the netlist's.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
