# Leaf tree options of the layout tool, under the taps of the clock trunk
# The taps are balanced against each other, and every tap's own spread comes out of the same
# skew limit, so the leaf trees get a tighter skew bound than a whole tree.
set index [lsearch -exact $cts_options -max_skew]
if {$index >= 0} {
    lset cts_options [expr {$index + 1}] 0.1
} else {
    lappend cts_options -max_skew 0.1
}

# Sharper edges at the registers for the typical corner's 150 ps clock pin limit
lappend cts_options -max_sink_slew 0.14

# Clusters by place alone: with the data paths read, the tree builder grouped the registers of three
# taps by their timing into clusters spread across the tap, whose trees took two levels more than
# the rest (0.28 ns more at the slow corner) and put the leaf level over its budget. The taps are
# balanced against each other by the flow, and no skew is spent on timing below them.
lappend cts_options -no_timing
