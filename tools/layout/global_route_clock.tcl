# Clock tree on the global routes
# No retune here: repair_clock_tree evened the tree out by resizing leaf cells (3,288 clock cells and connections
# on the 55% outline), down to clkinv_4 stages that took one leaf tree to 1.70 ns at the slow
# corner against the leaf budget of 1.2 ns. The flow's tap balance evens the taps out instead,
# within each level's budget.
