# TIMING REPAIR AFTER PLACEMENT
# The stock placement stage repairs only slew and load. Setup is repaired
# here, ahead of detailed placement, so that the placed timing is the
# starting point of the tree and not the netlist's.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
