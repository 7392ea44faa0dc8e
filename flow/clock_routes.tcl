# Clock nets routed first, near their shortest length
# The tree is balanced on the placement estimate, which takes each net at its shortest, so the
# nets above the leaves are given a length limit that the router meets first: the bounding box
# half perimeter times clock_route_detour for nets of up to three pins, whose shortest tree it is,
# and times clock_route_detour_wide for nets of up to eight pins.
set limited 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set iterms [$net getITerms]
    set pins [expr {[llength $iterms] + [llength [$net getBTerms]]}]
    if {$pins < 2 || $pins > 8} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [inst_centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set detour [expr {$pins <= 3 ? $clock_route_detour : $clock_route_detour_wide}]
    set_net_routing -max_length [expr {$detour * $length + 50.0}] [get_nets [$net getName]]
    incr limited
}
puts "Clock nets routed first with a length limit: $limited"
