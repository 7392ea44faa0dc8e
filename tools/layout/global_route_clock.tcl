# Clock tree on the global routes
# The routes of the tree's nets are longer than the placement estimate it was built on.
repair_clock_tree
