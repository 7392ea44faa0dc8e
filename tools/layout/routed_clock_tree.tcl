# Clock tree on the routed wires
# No retune here either (see global_route_clock.tcl): the routed tap balance of the flow evens
# the taps out on the extracted wires, within each level's budget.
