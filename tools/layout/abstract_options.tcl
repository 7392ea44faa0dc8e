# Abstract options of the layout tool
# Shapes within 20 um of the edge stay as drawn, so that the chip's wires reach the pins through
# the core inset, and the rest of each busy layer is closed: 0.5 MB of LEF against 18 MB with
# every shape.
lappend abstract_options -edge_detail 20
